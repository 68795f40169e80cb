set lib_dir $platform_dir/lib/NLDM

proc corner_liberty_files {lib_dir tag tile_lib} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  lappend files $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x64.lib
  # the tile runs as a bare block until its timing view exists
  if {$tile_lib ne ""} {
    lappend files $tile_lib
  }
  return $files
}

# stages that repair hold load the fast corner too, with the tile's own fast view
if {[info exists hold_corners]} {
  set corner_tags {slow SS fast FF}
  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    set tile_lib [string map [list _slow.lib _$corner.lib] $::env(OEI_TILE_LIB)]
    foreach file [corner_liberty_files $lib_dir $tag $tile_lib] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_liberty_files $lib_dir SS $::env(OEI_TILE_LIB)] {
    read_liberty $file
  }
}
