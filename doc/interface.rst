Spirula-OEI interface
=====================

Spirula-OEI is driven by a management processor over APB and fed by the chip's NoC router over a 256-bit load stream. Contracted integrals leave on a 128-bit result stream. Both streams are on the core clock ``clk``. The APB port is on ``apb_clk``, which is asynchronous to ``clk``.

A job is run as follows. The host loads the Boys tables once, then loads a pair table and, for nuclear attraction, a charge buffer, each with a tag. It writes the job descriptor over APB and sets ``CTRL.START``. The job waits until the buffers that it names hold complete loads with the tags that it names, runs, writes its contracted elements to a result buffer and streams them out. ``STATUS.DONE`` is set and ``apb_irq`` is raised when the last element has been written to the result buffer.

Top-level ports
---------------

All ports except ``clk`` and ``apb_clk`` are synchronous to the clock named in the table. Input and output budgets are given in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``load_valid``
     - in
     - 1
     - ``clk``
     - load beat offered
   * - ``load_ready``
     - out
     - 1
     - ``clk``
     - load beat accepted when high together with ``load_valid``
   * - ``load_data``
     - in
     - 256
     - ``clk``
     - header or data word
   * - ``load_first``
     - in
     - 1
     - ``clk``
     - marks the header beat of a packet
   * - ``load_last``
     - in
     - 1
     - ``clk``
     - marks the last beat of a packet
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result beat taken when high together with ``res_valid``
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - two FP64 elements
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - last beat of a job's results
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - high in every access phase outside reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - error response, see the register table
   * - ``apb_irq``
     - out
     - 1
     - ``apb_clk``
     - ``STATUS.DONE`` or ``STATUS.ABORTED`` with ``IRQ_ENABLE`` set, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     -
     - scan chains 0 to 15 through the tile rows, 16 to 22 on ``clk``, 23 on ``apb_clk``

APB registers
-------------

Accesses take no wait states. An access to an address that is not listed is answered with ``apb_pslverr`` high, and a read returns 0. Bits outside the fields read 0. A write to a read-only register, or to ``JOB`` to ``ORIGIN_Z_HI`` while ``STATUS.BUSY`` is set, is ignored and answered with ``apb_pslverr`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x0E10, [7:0] number of tiles
   * - 0x004
     - ``CTRL``
     - WO
     - [0] ``START``: write 1 to start the job described. [1] ``CLEAR``: write 1 to clear ``DONE``, ``ABORTED``, ``OVERFLOW`` and ``REJECTED``. ``START`` clears no status bit. Written together, ``CLEAR`` acts before ``START``. Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``BUSY``, [1] ``DONE``, [2] ``OVERFLOW``, [3] ``ABORTED``, [4] ``REJECTED``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - [0] enables ``apb_irq``
   * - 0x010
     - ``JOB``
     - RW
     - [1:0] operator (0 overlap, 1 kinetic, 2 multipole, 3 nuclear attraction), [3:2] ``la``, [5:4] ``lb`` (0 s, 1 p, 2 d), [7:6] ``mx``, [9:8] ``my``, [11:10] ``mz`` (multipole moment), [12] pair table, [13] charge buffer
   * - 0x014
     - ``COUNT``
     - RW
     - [6:0] primitive pairs, 1 to 64, [24:16] charges, 1 to 256
   * - 0x018
     - ``WINDOW``
     - RW
     - [13:0] exponent of the accumulator's least significant bit, two's complement
   * - 0x01C
     - ``TAG``
     - RW
     - [7:0] pair table tag, [15:8] charge buffer tag
   * - 0x020 to 0x034
     - ``ORIGIN_X_LO`` to ``ORIGIN_Z_HI``
     - RW
     - multipole origin, three FP64 values, low word first
   * - 0x038
     - ``RESULTS``
     - RO
     - [5:0] number of elements of the last completed job

Field values outside the ranges above (``la`` or ``lb`` of 3, a moment with ``mx + my + mz`` above 2, a count of 0) make ``START`` set ``REJECTED`` and start nothing. A ``START`` while ``BUSY`` is set also sets ``REJECTED``, is answered with ``apb_pslverr`` and leaves the running job alone.

Load stream
-----------

A packet is a header beat, marked by ``load_first``, and data beats. ``load_last`` marks the packet's last beat. The header holds:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - kind: 0 Boys table, 1 charge buffer, 2 pair table
   * - [7:4]
     - which table or buffer: 0 to 2 for Boys tables, 0 or 1 otherwise
   * - [15:8]
     - first word address
   * - [24:16]
     - word count, 1 to 256
   * - [39:32]
     - tag
   * - others
     - reserved, write 0

Word ``g`` of Boys table ``k`` holds F\ :sub:`4k` to F\ :sub:`4k+3` at grid point ``g`` in bits [63:0] upwards. A charge word holds x, y, z and the charge in bits [63:0] upwards. A primitive pair takes four consecutive words of a pair table at a multiple of four. Its sixteen values are given in the specification.

The rules where loads meet other traffic are:

- A data beat is written in the cycle after it is accepted. Words are written in address order and wrap at 255.
- Loading a table or buffer clears its tag's valid bit when the header is accepted. The tag becomes valid when the beat marked ``load_last`` is written and exactly the word count was received. A packet cut short, or with beats beyond its count, leaves the tag invalid and its extra beats are dropped.
- A header with an unknown kind, an index out of range or a count of 0 or above 256 is accepted and its packet is dropped up to ``load_last``.
- A ``load_first`` beat in mid-packet ends the old packet, which is left invalid, and starts a new one.
- While a job runs, a packet into a table or buffer that the job reads waits after its header: ``load_ready`` stays low until the job has read its last word. Packets into other buffers are not held, but a waiting packet holds every beat behind it.
- After ``rst_n`` is released, beats are accepted and dropped until a beat with ``load_first`` arrives.

Job admission
-------------

A started job waits, with ``BUSY`` set, until all of the following hold, and then runs:

- the pair table named in ``JOB`` has a valid tag equal to ``TAG[7:0]``
- for nuclear attraction, the charge buffer named has a valid tag equal to ``TAG[15:8]``, and all three Boys tables hold complete loads (a header into a table clears this until its packet completes)
- a result buffer is free once the result unit has read the last element of its job out of it (up to two beats of that job may still wait at the output)

Result stream
-------------

A job's contracted elements are streamed in order, two to a beat, element ``2i`` in ``res_data[63:0]`` and element ``2i+1`` in ``res_data[127:64]``. The beat that carries the last element has ``res_last`` set, and an odd count leaves its upper half zero. Element ``i`` is the Cartesian pair ``(a, b)`` with ``i = a * ncart(lb) + b``. Cartesian components are ordered xx, xy, xz, yy, yz, zz for d and x, y, z for p. Results of consecutive jobs follow each other in start order. While ``res_ready`` is low, ``res_valid`` and ``res_data`` hold.

Resets
------

Each reset takes effect at the first rising edge of its own clock after the reset input falls, and it ends at the third rising edge after the input rises (two synchronizer stages and a register). An access or transfer may start in the first cycle after the reset ends. ``rst_n`` must be held low for at least 64 cycles of ``clk`` and 4 cycles of ``apb_clk``. ``apb_rst_n`` must be held low for at least 4 cycles of ``apb_clk`` and 64 cycles of ``clk``. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - The core is cleared: tables' tag valid bits, the running job, results not yet streamed. ``load_ready`` and ``res_valid`` are low from the first ``clk`` edge after ``rst_n`` falls until the release. After release the load unit drops beats up to the next ``load_first``. In the APB domain a running job ends with ``STATUS.ABORTED`` set and ``BUSY`` clear, which raises ``apb_irq`` when enabled. A ``START`` written while the core is in reset, or within three ``apb_clk`` cycles after its reset ends, may also end at once with ``ABORTED`` set and ``BUSY`` clear.
   * - ``apb_rst_n`` alone
     - The APB registers are cleared. ``apb_pready`` is low from the first ``apb_clk`` edge after ``apb_rst_n`` falls until the release. A job that was running finishes and streams its results, but its completion is not reported. ``STATUS.BUSY`` reads 1 after the release until the core has confirmed that it is idle.
   * - both
     - Everything is cleared as for each alone.

Tile ports
----------

The tile ``oei_tile`` registers every input except ``clk``, ``scan_en`` and ``test_mode`` at its pin and drives every output from a register. Times below count tile cycles from the cycle in which a value is in the tile's input register.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls, used unregistered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``tile_id``
     - in
     - 4
     - the tile's index, tied at the top
   * - ``uop_valid``, ``uop_data``
     - in
     - 1, 48
     - micro-op
   * - ``feed_valid``
     - in
     - 1
     - feed beat
   * - ``feed_kind``
     - in
     - 2
     - 0 pair word, 1 work word, 2 Boys row beat
   * - ``feed_tile``, ``feed_bcast``
     - in
     - 4, 1
     - target tile, or every tile when ``feed_bcast`` is set
   * - ``feed_beat``
     - in
     - 2
     - beat within a pair (0 to 3) or a Boys row (0 to 2)
   * - ``feed_buf``
     - in
     - 1
     - landing buffer and flag set
   * - ``feed_addr``
     - in
     - 6
     - first work register for a work word
   * - ``feed_setlane``
     - in
     - 1
     - sets lane enable ``feed_buf`` in each tile that takes the beat
   * - ``feed_data``
     - in
     - 256
     - four FP64 values, first in [63:0]
   * - ``boys_valid``, ``boys_index``, ``boys_buf``
     - out
     - 1, 8, 1
     - Boys row request
   * - ``red_valid``, ``red_data``, ``red_wrap``, ``red_overflow``
     - out
     - 1, 128, 14, 1
     - accumulator read-out

Micro-ops
---------

Every tile executes the same micro-op in the same cycle. A micro-op has these fields:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Use
   * - [47:44]
     - ``op``
     - operation
   * - [43:38]
     - ``dst``
     - work register written, 0 to 47
   * - [37:31]
     - ``src_a``
     - first source
   * - [30:24]
     - ``src_b``
     - second source
   * - [23:22]
     - ``acc``
     - accumulator of ``ACC``
   * - [21]
     - ``buf``
     - landing buffer and flag set of the charge that the micro-op works on
   * - [20]
     - ``red_en``
     - read out an accumulator alongside the operation
   * - [19:16]
     - ``red_tile``
     - tile that reads out
   * - [15:14]
     - ``red_acc``
     - accumulator read out
   * - [13:0]
     - ``imm``
     - window exponent of ``SETW``

Sources 0 to 15 are the operand registers, 16 to 63 the work registers 0 to 47, 64 to 75 landing buffer 0 (orders 0 to 11), 80 to 91 landing buffer 1, and 96 to 111 the constant table. Other source addresses read +0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Code
     - Name
     - Operation
   * - 0
     - ``NOP``
     - nothing
   * - 1
     - ``MUL``
     - ``dst = a * b``
   * - 2
     - ``ADD``
     - ``dst = a + b``
   * - 3
     - ``SUB``
     - ``dst = a - b``
   * - 4
     - ``ACC``
     - accumulator ``acc`` takes ``a`` in the window, if lane enable ``buf`` is set
   * - 5
     - ``SPLIT``
     - splits ``T = a`` into a grid index ``n`` and ``dst = T - n/8``, sets select flag ``buf`` when ``T`` lies past the grid, and requests row ``n`` into landing buffer ``buf``
   * - 6
     - ``SEL``
     - ``dst = b`` if select flag ``buf`` is set, else ``a``
   * - 7
     - ``MAX``
     - ``dst = b`` if ``b > a``, else ``a``
   * - 8
     - ``RSQ``
     - ``dst`` = seed of ``1/sqrt(a)``: the bit pattern 0x5FE6EB50C7B537A9 minus the bit pattern of ``a`` shifted right by one
   * - 9
     - ``SETW``
     - window exponent = ``imm``
   * - 10
     - ``CLR``
     - clears the four accumulators, wrap counts and overflow flags
   * - 11
     - ``LANEOFF``
     - clears lane enable ``buf``

Only ``ACC`` depends on the lane enable. ``CLR``, the read-out and every register write act in every tile.

The fixed latencies are these:

- A result of ``MUL``, ``ADD``, ``SUB``, ``SPLIT``, ``SEL``, ``MAX`` or ``RSQ`` issued in cycle ``t`` can be read by a micro-op issued in cycle ``t + 6`` or later. A read in an earlier cycle returns the old value. The select flag of ``SPLIT`` is seen by a ``SEL`` issued at ``t + 6`` or later.
- ``SPLIT`` issued in cycle ``t`` drives the Boys request from the tile's output register in cycle ``t + 4``.
- A read-out issued in cycle ``t`` drives ``red_valid`` in cycle ``t + 2`` from the tile whose index equals ``red_tile``, and clears that accumulator, its wrap count and its overflow flag. It includes every ``ACC`` issued at ``t - 8`` or earlier. No ``ACC`` into that accumulator may be issued from ``t - 7`` to ``t + 1``.
- A feed beat in the tile's input register in cycle ``t`` is read by micro-ops issued at ``t + 1`` or later.
- ``SETW`` issued in cycle ``t`` sets the window for every ``ACC`` issued at ``t + 1`` or later, and ``CLR`` in cycle ``t`` acts before any ``ACC`` issued at ``t + 1``. ``LANEOFF`` in cycle ``t`` suppresses an ``ACC`` issued at ``t + 1``. When a feed beat with ``feed_setlane`` and a ``LANEOFF`` of the same buffer meet in one cycle, the lane enable is set. ``feed_setlane`` acts for every feed kind.
- A work word whose registers pass register 47 writes only those up to 47. A Boys beat 3 writes nothing.
- The read-out and request outputs are zero in every cycle in which their valid is low.
- A pair word (kind 0, beat ``k``) writes operand registers ``4k`` to ``4k+3``, a work word (kind 1) writes work registers ``feed_addr`` to ``feed_addr + 3``, and a Boys beat (kind 2, beat ``k``) writes orders ``4k`` to ``4k+3`` of landing buffer ``feed_buf``.

The constant table holds, from entry 0: 0, 1, 0.5, 1.5, 2, 1/3, 0.25, 0.2, 1/6, 1/7, 0.125, 31.9375, sqrt(pi)/2, 3, 2.5, 3.5, each rounded to FP64.
