Area of release 1.0
===================

This record shows where release 1.0's area goes, as the starting point for
release 1.1. The release database itself was not kept, so the netlist and the
placed and clock-tree databases were built again with the flow of commit
bb3c973 (release 1.0's flow, changed since only in comments) on an empty build
folder at 8 threads (run ``area_1_0``). Synthesis gave the release's 136,116
cells, and placement and the tree repeated the release run's report lines
(setup +9.4 ps after placement, +10.8 ps and hold +2.3 ps after the tree). The
routed and final figures below come from the release record.

The tables come from ``scripts/area_units.py`` on the synthesis statistics and
netlist, and from ``scripts/area_kinds.tcl`` on the databases. Areas are cell
areas in um2. Flops are counted as the scan flops (``SDFHx1``, 0.3645 um2) that
they become.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - flops (um2)
     - adder cells
     - and-or cells
     - simple gates
     - buffers, inverters
     - total
   * - pilot correlator and angle extractor
     - 4,159
     - 1,516.0
     - 1,838.0
     - 1,078.1
     - 724.2
     - 364.8
     - 5,521.1
   * - tap updater
     - 2,509
     - 914.5
     - 585.5
     - 517.3
     - 390.0
     - 149.0
     - 2,556.3
   * - pass sequencer
     - 2,635
     - 960.5
     - 72.8
     - 515.9
     - 323.3
     - 140.2
     - 2,012.7
   * - lane (even, with the tags)
     - 1,377
     - 501.9
     - 670.8
     - 378.6
     - 250.3
     - 143.6
     - 1,945.2
   * - lane (odd)
     - 945
     - 344.5
     - 671.5
     - 375.5
     - 250.8
     - 124.1
     - 1,766.2
   * - loop filter
     - 2,070
     - 754.5
     - 142.2
     - 464.4
     - 120.8
     - 131.1
     - 1,613.0
   * - three arbiters
     - 2,163
     - 788.3
     - 4.2
     - 291.7
     - 82.3
     - 97.0
     - 1,263.5
   * - ten SRAM wrappers (pin registers)
     - 2,532
     - 922.9
     - 0.0
     - 0.0
     - 1.8
     - 111.2
     - 1,035.8
   * - configuration decoder
     - 801
     - 292.0
     - 0.3
     - 205.5
     - 75.2
     - 58.8
     - 631.8
   * - record port
     - 829
     - 302.2
     - 0.8
     - 160.4
     - 86.4
     - 31.2
     - 580.9
   * - symbol writer, output stage, top
     - 677
     - 246.7
     - 3.2
     - 125.7
     - 93.2
     - 37.0
     - 506.0
   * - total
     - 20,697
     - 7,544.1
     - 3,989.1
     - 4,113.1
     - 2,398.2
     - 1,387.9
     - 19,433.2

Adder cells are XOR, XNOR and MAJ, and-or cells the AO, OA and their inverting
forms (mostly multiplexers and carry logic). The per-module statistics are
taken before flattening, so they count 75 flops that the flat netlist no longer
has. By module type, the eight complex multipliers take 4,339 um2 and the six
product sums (the tap updater's LMS products, the correlator's metrics and two
phase products) 1,360 um2 before the scan swap, which is 32% of the mapped
cells' 17,924 um2.

Registers
---------

Flops are 38% of the standard-cell area, so we sorted the 20,622 registers of
the flat netlist by what they hold.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - area
   * - pipeline and control registers of the units
     - 7,337
     - 2,674.3
   * - queue and table storage (credit queues, FIFOs, loop filter slots,
       record queue, walk table, skid buffer)
     - 5,747
     - 2,094.8
   * - arbiter pipelines (four request stages and two history words each)
     - 2,159
     - 787.0
   * - SRAM read-data pin registers
     - 1,216
     - 443.2
   * - SRAM write-data pin registers
     - 1,216
     - 443.2
   * - multiplier pipelines (sum and carry rows, products)
     - 1,136
     - 414.1
   * - CORDIC pipeline
     - 910
     - 331.7
   * - configuration registers (512 of them pilot polarities)
     - 801
     - 292.0
   * - SRAM address and enable pin registers
     - 100
     - 36.4

Several of these hold the same value. Every tap wrapper's write-data register
loads the tap arbiter's merged word on the same edge as the arbiter's first
history register, so five registers of 128 bits hold one word. The loop state
and map wrappers copy their arbiters' history words the same way, and the four
symbol buffer wrappers all load the writer's word.

By kind of cell in the layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - floorplan
     - placed
     - clock tree
   * - scan flops
     - 7,516.7
     - 7,516.7
     - 7,516.7
   * - adder cells from synthesis
     - 3,972.5
     - 3,972.5
     - 3,972.5
   * - and-or cells from synthesis
     - 4,106.9
     - 4,107.9
     - 4,107.9
   * - simple gates from synthesis
     - 2,394.7
     - 2,395.1
     - 2,395.6
   * - buffers and inverters from synthesis
     - 1,396.1
     - 735.8
     - 735.9
   * - buffers and inverters from repair
     -
     - 969.6
     - 969.1
   * - clock tree buffers
     -
     -
     - 401.5
   * - hold buffers
     -
     -
     - 165.0
   * - taps and end caps
     - 246.7
     - 246.7
     - 246.7
   * - tie cells, clock gates
     - 38.6
     - 38.2
     - 38.2
   * - standard cells
     - 19,672.1
     - 19,982.4
     - 20,549.1
   * - with the SRAMs, share of the core
     - 55.88%
     - 56.40%
     - 57.36%

Placement took out 9,071 of synthesis's buffers and inverters and added 10,326
of its own, so the repairs add little area. The tree and hold repair then add
566.5 um2. The final database has 142,031 cells at 57.52% (release record).

The mapping uses only the kit's drive strengths from x1 up, because the
platform's stock setting bars the ``*xp*`` cells. The netlist has 14,717
``XNOR2x2`` and 6,281 ``XOR2x2`` cells (0.160 um2 each, against 0.131 for
``XOR2xp5``), 10,293 ``NOR2x1`` and 4,119 ``NAND2x1`` (0.087, against 0.058 for
the ``xp33`` forms) and 4,609 ``MAJx2`` (0.131, against 0.102 for ``MAJIxp5``).

Free space
----------

The picture of the final database (``doc/upt_routed.png``) shows the placer's
spread at 56%. The logic leaves a strip along the south edge between the
minislot map and the loop state, about 150 um long and 25 to 30 um deep, that
holds only the south pins' buffers and the SRAM channels' tails. Along the
north edge east of the symbol buffer the logic ends in three rounded lobes with
open rows between and above them, up to the north-east corner. These gaps are
the headroom that the density target leaves at 56% and shrink with the core.

What it means for release 1.1
-----------------------------

A die of 55,000 um2 at 3:2 with the 2.16 um margin gives a core of about
281.8 by 187.9 um (52,950 um2). At 56% the standard cells and taps may then
take 16,310 um2 beside the SRAMs' 13,343 um2, against 19,672 um2 here, which is
3,360 um2 (17%) less. The plan's area recovery section takes it from there.
