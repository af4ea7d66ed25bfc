===============================
xcc_engine integration notes
===============================

The engine is one flat hard macro, and the chip places eight copies of it,
one for each detector module, in a column in which each copy abuts its
siblings on its long north and south edges. The pixel stream enters on the
west edge, and results, APB and the scan outputs leave on the east edge.
These notes give what the chip needs to place, power, clock, constrain,
reset and test the copies. Figures name the run that measured them.

Outline and orientation
=======================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (the outline the chip places)
     - 346.734 x 86.670 um, 30,051 um2, 4.001 to 1
   * - Core, from the die origin
     - x 1.944 to 344.790 um, y 0.540 to 86.130 um (342.846 x 85.590 um)
   * - Die margin around the core
     - 0.540 um (two rows) north and south, 1.944 um east and west
   * - Orientation as built, timed and abstracted
     - R0, pixel stream west, results and APB east
   * - Routing inside the block
     - M2 to M7 for signals, M8 and M9 for the supplies
   * - Supply pins
     - VDD and VSS on M9

We build and time the block in R0. Mirrored about the x axis (MX) it keeps
its pins on the same edges and its supply straps at the same x, and the
timing views hold unchanged. A quarter turn puts pins on a long edge and is
not allowed, and MY and R180 exchange the west and east edges.

The pins sit on the M4 track grid of the block, ``y = 0.012 + 0.048 k`` um
from the die origin. They land on the chip's M4 tracks (same offset and
pitch) when the copy's lower edge lies on a multiple of 0.048 um in R0, or
0.042 um above one in MX. The die height of 86.670 um is not a multiple of
0.048 um (1,805.625 tracks), so copies stacked at exactly the die height
put their pins off the chip's grid by up to 0.042 um. A column pitch of
86.688 um (1,806 tracks) keeps every copy in R0 on the grid and leaves 18 nm
between dies.

Pins
====

Every signal pin is a 0.240 x 0.024 um rectangle on M4 that touches the
die edge, centred on an M4 track. Each edge's pins are spread evenly over
the core height, and ``scan_in[k]`` and ``scan_out[k]`` take the slot
nearest the middle of band ``k`` of eight horizontal bands, so that each
chain runs straight across. Positions are pin centres from the die origin
in the LEF of run r17 (``views/xcc_engine.lef``). The pins are placed with
the floorplan and do not move after it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, from south to north
     - y of the centres (um)
     - Pitch (um)
   * - west (x = 0)
     - ``s_axis_tdata[15:0]``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tready``, ``clk`` (45.180), ``rst_n``,
       ``scan_en``, ``s_axis_tdata[31:16]``; ``scan_in[0]`` to
       ``scan_in[7]`` at 5.100, 15.996, 26.940, 37.884, 48.780, 59.724,
       70.668 and 81.564
     - 1.452 to 85.212, 47 pins
     - 1.824 (1.776 at three steps)
   * - east (x = 346.734)
     - ``pclk`` (0.828), ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``pready``, ``pslverr``, ``irq``, ``paddr[11:0]``, ``pwdata[31:0]``,
       ``prdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``, ``m_axis_tdata[63:0]``; ``scan_out[0]`` to
       ``scan_out[7]`` at 5.676, 16.428, 27.180, 37.932, 48.732, 59.484,
       70.236 and 81.036
     - 0.828 to 85.884, 159 pins
     - 0.528 (0.576 at 34 steps)
   * - north, south
     - none
     -
     -

The exact position of every pin is in the LEF. ``scripts/check_lef.py``
reads the LEF as the chip does and checks the outline, the edge and layer
of every pin against this table, the supply pins and the obstructions.

Long edges
==========

The north and south edges abut the sibling engines. No cell and no pin of
the block lies in the 0.540 um margin along them. The supply grid reaches
into it only with the outer halves of the M1 and M2 rails, the via stacks
on them (up to M3) and the ends of the M5 straps, at most 23 nm past the
core edge, and the M9 supply pins end 9 nm past it (y 0.531 and 86.139 um).

The router, however, uses the margin for signal and clock wires. In the ECO
database of run r17 (``make margin-wires``, which reads the routed DEF), 19
nets run in the south margin on M2 to M6, between x = 94.7 and 249.0 um,
14 of them from ``u_sep`` under the spectrum buffer, which stands against
the south core edge. None of them is a clock net. The nearest wire edge is
0.216 um from the south edge (M2, a net of ``u_sep``). In the north margin
two nets run on M2 to M5 between x = 140.3 and 289.3 um, one of
``u_fft`` and one net of the ``clk`` tree that serves the flops
(``clknet_2_2_0_clk_regs``), no nearer than 0.438 um to the edge. The LEF
obstructions cover these wires: on every layer, M1 to M9 and the threshold
implants, they run over the whole width from y 0.211 to 86.243 um
(``scripts/check_lef.py`` on ``views/xcc_engine.lef``).

A sibling can therefore abut die to die, in R0 or in MX. The obstructions
leave 0.211 um free along the south edge and 0.427 um along the north edge,
more than any spacing rule of the kit, so abutted copies are clean against
each other. Two copies abutted north to south leave 0.638 um between their
obstructions, which is no routing channel for the chip.

Supplies and power grid
=======================

The block has one supply, VDD (0.70 V at TT, 0.63 V at SS, 0.77 V at FF),
and its ground VSS. Its pins are the M9 straps of its own grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Grid
   * - M1, M2
     - rails 0.018 um wide on every row boundary (0.270 um rows)
   * - M5
     - straps 0.120 um wide, 2.7 um pitch, joined to the rails and to the
       macros' M4 supply bars
   * - M6
     - straps 0.288 um wide, 5.4 um pitch
   * - M7
     - links 0.544 um wide, 10 um pitch, from M6 up to M8
   * - M8
     - straps 1.6 um wide, 20 um pitch
   * - M9 (pins)
     - straps 1.6 um wide, 20 um pitch for each net, from y 0.531 to
       86.139 um: VSS at x = 5.144 + 20 k um, VDD at x = 15.144 + 20 k um
       (left edges, k = 0 to 16), 17 of each

The chip feeds each copy at its M9 pins, from above through V9 or by M9
straps laid over them. The block's static drop is measured from those pins,
so it adds to the chip's drop at the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Static drop from the M9 pins
     - VDD 1.89% (13.2 mV), VSS 1.60% (11.2 mV), both at the spectrum
       buffer (x 202.8 um, y 14.7 um)
     - release sign-off of run r17, ``ir`` check
   * - Power at TT on the sustained workload
     - 97.5 mW, 72.6 mW of it in the macros
     - release sign-off of run r17, ``power`` check

The drop is computed at the workload's power at TT with 1.2 mW for each
two-port macro and 3 mW for the 256 x 256 added, and the macros' own power
is only what their typical views state, so the figure is an estimate. The
two drops add: a cell of the engine sees the chip's drop at the M9 pins plus
the block's own, so the chip's IR budget for the engines must hold both.

Sign-off holds every M9 pin shape at the ideal supply and draws the
workload's power. The flow's own final report on the same database
(OpenROAD's ``analyze_power_grid`` at SS with OpenSTA's default activity)
gives 16.9% on VDD and 14.2% on VSS at 304 mW. ``make ir-sources`` repeats
that analysis at SS alone and reads 288 mW, 229 mW of it in the standard
cells, and 11.5% on VDD with each of the three source types (BUMPS, STRAPS
and FULL), so the supply points do not explain the difference. The power
does: the workload draws 24.8 mW in the standard cells at TT, about a
ninth of the default activity's, and three quarters of its power is in the
macros. Why the final report and the session at SS alone differ (304
against 288 mW) has not been traced. The block's figure therefore holds
for the workload's activity, and logic that switches much more often than
in the workload will see a larger drop. The chip should feed every M9 pin
along its whole length.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mode func
     - Mode shift
     - Tree in the block
   * - ``clk``
     - west
     - 889 ps (1.125 GHz)
     - 10 ns
     - BUFx12 tree, 40 clock gates, each macro on a buffer of its own
   * - ``pclk``
     - east
     - 10 ns (100 MHz)
     - 10 ns
     - small tree of its own

``clk`` and ``pclk`` are asynchronous in mode func. No path crosses between
them at the pins, and every crossing inside is bounded as listed below. In
mode shift both run from one 100 MHz test clock, rising together at the
pins, because one scan chain steps between them (see Scan).

Insertion delay
---------------

The insertion delay is the late arrival of the rising edge at the clock
pins of the registers and macros, counted from the block's clock pin, with
the 5% derates and extracted wires (``scripts/clock_figures.tcl`` on the
ECO database of run r17, one corner a session).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Register skew (ps)
   * - ``clk`` SS
     - 514.9
     - 536.1
     - 564.5
     - 49.6
   * - ``clk`` TT
     - 382.2
     - 400.5
     - 425.7
     - 43.5
   * - ``clk`` FF
     - 308.7
     - 325.0
     - 349.8
     - 41.1
   * - ``pclk`` SS
     - 185.8
     - 199.8
     - 208.4
     - 22.6
   * - ``pclk`` TT
     - 135.0
     - 152.4
     - 158.0
     - 23.0
   * - ``pclk`` FF
     - 107.8
     - 127.0
     - 132.9
     - 25.1

The ``clk`` rows count 10,728 flops and the 19 clock pins of the ten
macros, and the skew is the spread of the flops alone. The ``pclk`` rows
count its 89 flops. The targets for ``clk`` at SS are 650 ps of insertion
delay and 60 ps of skew, which run r17 meets with 564.5 ps and 49.6 ps. The
SS and FF rows are the own clock figures of r17's ``make signoff``, and the
TT row a run of the same script at TT on the same database.

The Liberty views give the tree's delay as the clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path``, as OpenSTA's
``write_timing_model`` computes them: ``clk`` at SS 440.3 to 564.8 ps, TT
334.1 to 416.0 ps, FF 273.8 to 338.3 ps; ``pclk`` at SS 140.9 to 177.6 ps,
TT 108.4 to 142.7 ps, FF 89.6 to 124.0 ps (the smallest and largest of the
rise and fall values in ``views/``). They are not the same measure as the
table above, which applies the 5% derates, and which pins set the views'
values has not been traced.

Every port budget counts from the mean arrival at the registers, not from
the clock pin. The budgets assume that the chip's registers on these paths
are clocked together with the block's, that is, at the clock pin arrival
plus the block's mean insertion delay, so the chip's tree must match that
delay at each corner rather than balance to the pin. The block's registers
on port paths lie within 16.9 ps of the mean at SS for ``clk`` and within
12.0 ps for ``pclk``, and within 14.7 ps and 17.2 ps at FF (release sign-off
of run r17, ``clocks`` check).

.. list-table::
   :header-rows: 1

   * - Mean arrival the budgets count from (ps)
     - SS
     - TT
     - FF
   * - ``clk``
     - 502.4
     - 375.7
     - 305.2
   * - ``pclk``
     - 187.2
     - 142.7
     - 118.8

These are the means that sign-off's ``clocks`` check reports for the port
budgets (release sign-off of run r17). They lie below the means of the
insertion delay table, which counts every flop and macro.

Crossings
---------

Every crossing is inside the block and is bounded there by a maximum delay
of one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``rst_n`` pin
     - ``clk``
     - two-flop synchronizer, then a registered reset tree
   * - ``presetn`` pin
     - ``pclk`` and ``clk``
     - one two-flop synchronizer in each clock, then registered trees
   * - APB request level (``u_apb``)
     - ``clk``
     - two-flop synchronizer, four-phase handshake
   * - access fields (address, data, direction)
     - ``clk``
     - held from the request until the acknowledge, taken at the first
       cycle the synchronized request is high
   * - acknowledge level (``u_regs``)
     - ``pclk``
     - two-flop synchronizer
   * - read data and error bit
     - ``pclk``
     - held while the acknowledge is high, taken when it is seen
   * - interrupt level (``u_regs``)
     - ``pclk``
     - registered in ``clk``, two-flop synchronizer

Port budgets
============

Each budget is the chip's share of the period outside the block, counted
from the mean clock arrival at the block's registers. An input arrives at
the pin at most that long after the edge, and an output leaves that much of
the period to the chip after the pin. The minimum delay of every budget is
0, for hold. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
sees 5 fF, and the block is signed off with these.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Budget
     - Modes
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``
     - ``clk``
     - in
     - 310 ps
     - func, shift
   * - ``s_axis_tready``
     - ``clk``
     - out
     - 310 ps
     - func, shift
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     - out
     - 445 ps
     - func, shift
   * - ``m_axis_tready``
     - ``clk``
     - in
     - 445 ps
     - func, shift
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - in
     - 4.5 ns
     - func, shift
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - out
     - 4.5 ns
     - func, shift
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - in
     - 4.5 ns
     - shift
   * - ``scan_out``
     - ``clk``
     - out
     - 4.5 ns
     - shift
   * - ``rst_n``, ``presetn``
     - none
     - in
     - asynchronous, wire to the synchronizer within 889 ps
     - func, shift

In mode func ``scan_en`` is held at 0, ``scan_in`` reaches only scan inputs
and ``scan_out`` shows the last flop of each chain, both bounded to one
core period with no budget.

Timing views
------------

The Liberty views are written from the routed database in func mode with
``scan_en`` at 0, one corner a session, with the block's tree propagated and
a source latency of 0 at the clock pins. Their arcs therefore count from
the block's ``clk`` and ``pclk`` pins and include the insertion delay: an
input's setup and hold arcs are taken against the clock at the pin, and an
output's delay runs from the clock pin through the tree and the launching
register. Each clock pin also carries the insertion delay itself as
``min_clock_tree_path`` and ``max_clock_tree_path``.

- The chip times a copy with propagated clocks, its own clock arrival at
  the pin and the arcs as given. With an ideal clock OpenSTA takes the
  clock tree path off every arc of the view, as if the registers inside
  were clocked ideally.
- The views are written without driving cells, so the chip's own drivers
  add their delay once, and the output arcs are tables over the load.
- The views carry no clock uncertainty and no derates, because OpenSTA's
  ``write_timing_model`` sets the derates aside while it builds the model.
  Against the block's own timing with its 5% derates, the slow view is
  therefore optimistic on port paths: by 31.5 ps on the input path and
  13.8 ps on the output path below (run r17), of the order of the derate
  on 536 ps of mean insertion delay. The chip must keep that much of its own
  margin on the block's port paths, or derate the view.
- ``scan_en`` has no arc in the views, since func mode holds it at 0.
  ``scan_in`` and ``scan_out`` carry their func-mode arcs, which shift
  timing does not use, and ``rst_n`` and ``presetn`` only setup arcs from
  their bound to the synchronizers.

``make view-timing`` times one input path (``s_axis_tdata[0]``) and one
output path (``m_axis_tdata[0]``) through the slow view and through the
routed block under the same constraints (clock uncertainty left out of
both), for the record. On the ECO database of run r17 and its slow view:

.. list-table::
   :header-rows: 1

   * - Path
     - Block, SS (ps)
     - Slow view (ps)
     - View less block (ps)
   * - ``s_axis_tdata[0]`` to ``u_pix_rx/in_data[0]``
     - +334.3
     - +365.8
     - +31.5
   * - ``u_tx/m_axis_tdata[0]`` to ``m_axis_tdata[0]``
     - +287.9
     - +301.7
     - +13.8

Resets
======

Both resets are asynchronous active-low pins, each taken into every clock
it resets through its own two-flop synchronizer and a registered reset
tree. Every flop resets synchronously, so the clock must run while its
reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
     - Ports
   * - ``rst_n``
     - 16 ``clk`` cycles (14.2 ns)
     - every core unit, the registers and counters in ``clk``, and the
       clear of the eight bank buffers (128 cycles after release); not the
       core side of the APB handshake
     - ``s_axis_tready`` low from 3 ``clk`` edges after ``rst_n`` falls until
       the bank clear has ended; ``m_axis_tvalid`` falls; APB accesses end
       with ``pslverr`` until the clear has ended
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - ``apb_if`` in ``pclk``, and the core side of the handshake through a
       synchronizer in ``clk``
     - ``pready`` closed one register ahead of ``apb_if``; ``irq`` low until
       the pending state is seen again in ``pclk``

A core reset alone does not change an APB access in flight, though an
access that reaches the core during the reset or the clear ends with
``pslverr``. An APB reset alone leaves the core and its configuration as
they were, and an access it interrupts either took effect in full or did not
happen.

At power-up both clocks must run, and both resets are asserted for at least
their minimum lengths. They may be released in either order. The testbench
releases ``presetn`` first and ``rst_n`` four ``clk`` cycles later, and
``+test=random_reset`` applies both at their minimum lengths, started up to
30 ns apart in either order. The pixel stream is taken once
``s_axis_tready`` rises after the bank clear.

Registers in release 1.1
========================

Release 1.1 carries revision 2 of the interface, which adds an error
interrupt. The ports and pins are those of release 1.0.

- ``irq`` is still the one interrupt pin, in its place on the east edge,
  high while an enabled source is pending. It now has two sources in
  ``IRQ_STATUS``, ``RUN_DONE`` (bit 0) and ``ERROR`` (bit 1), each enabled by
  the same bit of ``IRQ_ENABLE``. The chip wires it as before, to a
  level-sensitive input of its interrupt controller.
- ``ERROR`` is set by every event that sets, or sets again, a sticky bit of
  ``STATUS`` (a saturation, the quotient clamp or a framing error).
  Firmware reads ``IRQ_STATUS`` to tell the sources apart and ``STATUS`` to
  tell which event it was. The order of clears is given in the interface
  specification (Interrupt).
- ``ID`` reads 0x58434302, against 0x58434301 in release 1.0, so firmware
  can tell which release a chip carries.
- Firmware written for release 1.0 keeps its interrupt behaviour while it
  writes 0 to bit 1 of ``IRQ_ENABLE``, but its reads change: bit 1 of
  ``IRQ_STATUS`` reads 1 after any sticky event, whether or not ``ERROR`` is
  enabled, so such firmware must test bit 0 alone. Writing all ones to
  ``IRQ_ENABLE`` now enables ``ERROR`` as well, and writing all ones to
  ``IRQ_STATUS`` clears it.
- The two new registers are scan flops in chains 1 and 2, which now hold
  1,353 flops like chain 0, and 10,819 flops in all. Release 1.1's chain
  order file (``xcc_engine_scan_chains.txt`` in its hand-off) gives their
  places.
- A core reset clears both enables, so firmware enables ``ERROR`` again
  after every ``rst_n``. An APB reset alone keeps the enables and
  ``ERROR``, and ``irq`` shows a pending source again once ``presetn`` has
  ended.

Constraints in release 1.1
==========================

Release 1.0's constraints (``constraints/func.sdc`` and ``shift.sdc``, both
sourcing ``common.sdc``) place every port budget against the mean clock
arrival through the sign-off tool's helper. They source
``/opt/signoff/sdc.tcl`` and call ``at_mean_arrival clk`` and
``at_mean_arrival pclk``, which name the register whose clock arrival lies
nearest the mean of all the clock's registers. A session that reads them
must load that helper and set ``clock_tree_built`` to 1, or the budgets
count from the ideal clock edge. In OpenSTA on the Verilog netlist they
also lose the bound on the acknowledge fields (see below). On release
1.0's ECO database the block then reads a setup slack of -787.8 ps at SS,
at 33 endpoints in ``u_apb`` behind ``u_regs/ack_error`` and
``u_regs/ack_rdata``, instead of +3.65 ps.

Release 1.1 hands off constraints that stand alone, one file for each mode
and corner. ``make handoff-sdc`` writes them from the release 1.1 ECO
database into ``build/handoff/eco1/constraints``, each in an OpenROAD
session with only its own corner loaded. All corners read the flow's one
SPEF, because the kit has a single RC set.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - ``xcc_engine_func_ss.sdc``
     - ``xcc_engine_func_tt.sdc``
     - ``xcc_engine_func_ff.sdc``
   * - shift
     - ``xcc_engine_shift_ss.sdc``
     - ``xcc_engine_shift_tt.sdc``
     - ``xcc_engine_shift_ff.sdc``

The first line of each file names its generator, the database and SPEF it
was measured on, the corner and the mode. The rest is the text of release
1.0's mode and ``common.sdc``, with the helper replaced by four numbers and
``set_propagated_clock [all_clocks]``, and with ``*`` for ``?`` in the cell
and pin patterns of the crossings. The registers of ``core_regs`` have a
``/`` inside their flat names (``u_regs/ack_rdata[0]$_SDFFCE_PP0P_``),
which OpenSTA stores as two characters when it reads the Verilog netlist,
so there release 1.0's ``u_regs?ack_rdata*`` matches nothing. The
generator keeps a new pattern only where it selects exactly the objects of
the old one in the database.

.. list-table::
   :header-rows: 1

   * - Variable
     - Clock
     - Meaning
   * - ``core_early``, ``core_late``
     - ``clk``
     - early and late arrival of the rising edge at the reference register's
       clock pin, in ps from the block's ``clk`` pin
   * - ``apb_early``, ``apb_late``
     - ``pclk``
     - the same for ``pclk``

The reference register is the one that the helper picks at that corner and
in that mode. Its arrival is taken through the propagated tree with the
extracted wires and the 5% derates, so the early and late figures differ
mainly by the derates. An input budget ``B`` becomes ``-max`` of ``B``
plus the late arrival and ``-min`` of the early arrival, and an output
budget ``B`` becomes ``-max`` of ``B`` less the late arrival and ``-min``
of the early arrival taken negative. This is how OpenSTA times a budget
against a ``-reference_pin``, so every port is timed as under release
1.0's constraints with the helper. ``make handoff-sdc-check`` checks this at
every corner and in both modes. It times release 1.0's constraints with the
helper on the database in OpenROAD, and the file on the netlist and SPEF in
OpenSTA alone, and fails on any port whose setup or hold slack differs by
more than 0.5 ps, on the same for the block's worst and total slack, on a
pattern that selects other objects, and on a file that reads another file
or calls the helper.

A chip's timing session uses the files as follows.

- The block is loaded from its netlist (``xcc_engine.v``) and SPEF with the
  Liberty of one corner, and the file of that corner and mode is read
  after them with ``read_sdc``, with ``xcc_engine`` as the current design.
  Only one corner is loaded in a session.
- The file propagates both clocks. The numbers hold only with propagated
  clocks and the block's own tree.
- With a Liberty view in place of the netlist, the file is read after the
  view and the kit's cell Liberty of the corner, in a session whose top
  carries the block's pins under their own names. OpenSTA then warns that
  the synchronizers, the held fields and the macros are not found, since a
  view has no internal objects, and applies the drivers, loads and budgets
  at the view's pins. The view's arcs count from the block's clock pins,
  and so do the file's delays with the arrival added, but the view carries
  no derates (see Timing views).
- The file keeps release 1.0's two switches, so the session must not set
  ``SCAN_ENABLE_FREE`` or ``TIMING_VIEW`` in its environment. It also sets
  Tcl variables of its own at the global level (``mode``,
  ``core_period``, the port groups and the four arrivals).

In mode shift ``scan_en`` holds every clock gate's test enable at 1, and
OpenSTA then passes no rising edge through the gate. The gated registers
are left out of the mean and their port paths are untimed under both sets
of constraints, so the shift files rest on the ungated registers and the
check compares only the port paths that OpenSTA times (248 of 408 checks
on release 1.0's ECO database, against 390 in mode func). Sign-off times
the gated registers, which OpenSTA alone does not.

This is OpenSTA's behaviour (version 3.1.0), not a fault of the
constraints. In the kit's Liberty of ``ICGx1``, the rising arc from CLK to
GCLK is the unconditional one, and the two conditional arcs carry only a
falling transition. OpenSTA disables an unconditional arc while a
conditional arc between the same pins is true, and with SE at 1 the
condition ``ENA+(!ENA*SE)`` is true, so only the falling edge reaches GCLK.
Freeing the test enable of that one gate makes the checks timed (``make
shift-gate-probe``). Of the 160 untimed checks, 158 are of this kind, and
two are the hold checks of ``rst_n`` and ``presetn``, which the
constraints make false in both modes. In mode func the same wires are
timed with the gate following its enable: the result outputs in setup and
hold, and ``scan_in`` and ``scan_out`` in setup only, under the one-period
bound of mode func. The hold checks of ``scan_in`` and ``scan_out`` are
therefore timed by OpenSTA in neither mode, and rest on sign-off alone.

The numbers belong to the database that the first line names. Any change
to the block, whether an ECO, a new route or a new extraction, moves the
tree's arrivals, so the files must then be written again by
``make handoff-sdc`` and checked by ``make handoff-sdc-check``.

Release 1.2 at 1.25 GHz
=======================

Release 1.2 is a speed grade of release 1.1 with ``clk`` at 800 ps. It
takes release 1.1's place in the chip floorplan, and the chip sees the
same block apart from its timing, constraints and power.

What stays:

- Outline (346.734 x 86.670 um), every pin's layer, shape and place, pin
  order and port names, and the M9 supply pins. The LEF abstract differs
  from release 1.1's only in its obstruction rectangles: the obstructions
  now leave 0.175 um free at the south edge and 0.517 um at the north
  edge (release 1.1: 0.211 and 0.427 um), because the grade was routed
  anew and its wires use the margins differently.
- The register map, the ``ID`` (0x58434302), every cycle count and
  latency, and the reset rules. ``rst_n``'s minimum length is still 16
  ``clk`` cycles, which is 12.8 ns at 800 ps.
- Eight scan chains of 1,352 to 1,353 flops, 10,819 in all, shifted at
  10 ns. The chain order is the grade's own (``xcc_engine_scan_chains.txt``
  in its hand-off), because the grade was placed anew.

What changes:

- Liberty views (``views/1250/``). Their arcs are the grade's, at SS, TT
  and FF.
- Constraints. ``clk`` has an 800 ps period in mode ``func``, and every
  bound of one core period is 800 ps. The port budgets are unchanged in
  ps (pixel inputs 310 ps, result outputs 445 ps, APB 4.5 ns). The six
  stand-alone files (``make handoff-1250`` writes them to
  ``build/handoff/1250/constraints``) give the grade's clock arrivals as
  numbers, as release 1.1's do, and ``make own-checks-1250`` matched every
  port slack under them to the grade's constraints with the sign-off
  helper within 0.5 ps (390 port checks in mode ``func``, 250 in mode
  ``shift``).
- Clock. At SS the ``clk`` registers are clocked 502.9 to 560.8 ps after
  the pin (mean 536.1 ps, skew 43.5 ps), at FF 304.0 to 350.5 ps (mean
  325.2 ps), against release 1.1's 564.3 ps latest at SS. A chip that
  balanced its tree to release 1.1 must balance it again to these
  figures.
- Power. The workload draws 106.07 mW at TT (release 1.1: 97.46 mW), of
  which 1.35 mW is leakage (1.33 mW), so eight copies draw about 849 mW.
  These are estimates, since the macros have typical views only.
- Static drop. The block's own drop is 2.06% on VDD and 1.75% on VSS at
  the workload's power (release 1.1: 1.89% on VDD), and the chip's grid budget
  must add it to its own.
- Hold margin. The block's worst hold slack at FF is +5.1 ps (release
  1.1: +5.4 ps), a scan step into lane 1, from the block's own extraction
  with nothing around it. A flat timing run of the chip, with the
  neighbours' wires beside the block's edge nets, can read it a few
  picoseconds worse; no such run has been made here, so a chip that
  times the engines flat must check hold inside them at FF.

All figures are from run r22 and its sign-off run.

Release 1.3 with spare cells
============================

Release 1.3 is release 1.2 with tied spare cells in its free sites, for a
fix after tapeout that changes metal alone. Every cell of release 1.2 keeps
its master and place, so release 1.3 drops into the chip floorplan in
place of release 1.1 or 1.2. Its views are committed under
``views/spare/`` (run r25). It is signed off: its ``--release`` run ended
``SIGNOFF PASS`` on r25's database, and again on the database that one
``make signoff`` from a fresh clone built in run r26, whose views equal
the committed ones.

What stays:

- Outline, every pin's layer, shape and place, pin order, port names and
  the M9 supply pins. The LEF abstract's outline and pins equal release
  1.2's, and its obstructions leave 0.211 um free at the south edge
  (release 1.2: 0.175 um).
- The netlist of release 1.2, its placement, clock tree, scan chains and
  chain order file, and the constraints of release 1.2
  (``constraints/1250``).
- The port budgets. Every signal net was routed again, so the Liberty
  views are release 1.3's own: setup at SS is +3.1 ps (release 1.2:
  +4.5 ps) and hold at FF +5.0 ps (+5.1 ps), and the clk registers are
  clocked 503.9 to 560.0 ps after the pin at SS.

What changes:

- GDS and netlist. The spares and their tie cells are new instances, and
  fill round the clusters differs. The base layers of release 1.3 are
  therefore not release 1.2's, and the chip must take release 1.3's GDS
  in all eight copies to gain the spares.
- Leakage and power. The 2,424 spares and 140 tie cells add leakage only,
  since every input is held: 1.351 mW against 1.350 mW, and 106.07 mW in
  all at TT, as before (estimates).
- The list of spare cells, ``xcc_engine_spare_cells.txt`` in the hand-off
  folder, gives each spare's name, master, centre in um and orientation,
  for the chip's ECO work.

A metal-only change on release 1.3
----------------------------------

A change takes the spares that it needs from the nearest clusters, takes
each of their inputs off the cluster's tie net, and wires them on the
signal layers, as the specification's Spare cells section states. Its
limits are the specification's: no new port, pin, macro change or clock
gate, and no more new flops in one place than the five short scan chains
near it can take. A new flop is clocked from the nearest ungated leaf of
its domain and joins a short chain, and the chain order file follows. The
changed database is judged by the signoff command at its own level with
``[frozen]`` keeping ``ports``, ``pins``, ``pin_order``, ``outline`` and
``base_layers`` against release 1.3's ECO database, so that any cell
moved, added or removed, fill included, fails it.

Scan and test
=============

The block has full scan in eight chains of equal length (within one flop),
stitched by location in eight horizontal bands, each from ``scan_in[k]`` on
the west edge to ``scan_out[k]`` on the east edge. Every scan flop is an
``SDFH``, whose scan input takes the previous flop's inverted output, so
the data inverts at every stage of a chain.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains and lengths
     - 8, of 1,352 to 1,353 flops (10,817 in all, run r17)
   * - Shift enable
     - ``scan_en``, 1 for every shift cycle, 0 in capture and in use
   * - Shift clock
     - ``clk`` and ``pclk``, 100 MHz, rising together at the pins
   * - During shift
     - every clock gate open (test enable on ``scan_en``), the macros'
       read and write enables held off
   * - Lockup latches
     - ``scan_lockup_clk`` and ``scan_lockup_pclk``, in the chain that
       holds the ``pclk`` flops, not counted in its length

The few ``pclk`` flops (the APB slave, its synchronizers and its reset
tree) sit inside one chain, the one of the band that holds their mean
height, where their mean x falls among that band's ``clk`` flops, with at
least one ``clk`` flop on each side. A lockup latch (``DLLx1``) stands at
each step between the clocks: ``scan_lockup_clk`` ahead of the first
``pclk`` flop, and ``scan_lockup_pclk`` behind the last. Each latch runs on
the clock of the flop ahead of it and is transparent while that clock is
low, so it holds that flop's bit until the falling edge, and the flop
behind it takes the bit at the next rising edge even where its own clock
arrives first. That chain starts and ends on ``clk`` flops, and no chain
segment ends on the first stage of a synchronizer. Run r15 and the runs
before it closed that chain with the ``pclk`` flops behind one latch, so
that it ended on a ``pclk`` flop (``u_apb.pslverr`` in run r14).

The chip's test controller must supply:

- ``scan_en`` and ``scan_in[7:0]`` within their 4.5 ns budgets, and take
  ``scan_out[7:0]`` within its 4.5 ns budget, in ``clk``;
- one shift clock of at most 100 MHz on both ``clk`` and ``pclk``;
- the chain lengths and the inversion at every stage for its expected
  data, from the chain report that ``make handoff`` copies
  (``xcc_engine_scan_chains.txt``: chain, position, instance, clock).

Capture runs in mode func, whose timing is signed off at the functional
period. ``make own-scan`` shifts a pattern through every chain of the
netlist and checks it at the outputs.

Views
=====

``make handoff`` writes these into ``build/handoff`` for release 1.0 and
into ``build/handoff/eco1`` for release 1.1. ``make views`` and ``make
views-eco1`` copy the LEF and the Liberty views to ``views/`` and
``views/eco1/``, where they are kept with the sources. All come from the
ECO database of the release. Release 1.1 hands off the same files, except
that its constraints are the six stand-alone files of Constraints in
release 1.1.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Note
   * - Layout
     - ``xcc_engine.gds``
     - none
     - The kit ships no layout for the macros, so the three macro cells
       (ten instances) are empty in the GDS.
   * - Abstract
     - ``xcc_engine.lef``
     - none (written in the slow session)
     - pins, M9 supply pins, obstructions on M1 to M9
   * - Timing
     - ``xcc_engine_slow.lib``
     - SS, 0.63 V, 100 C
     - paths through a macro are estimates
   * - Timing
     - ``xcc_engine_typ.lib``
     - TT, 0.70 V, 25 C
     - paths through a macro are estimates
   * - Timing
     - ``xcc_engine_fast.lib``
     - FF, 0.77 V, 0 C
     - paths through a macro are estimates
   * - Netlist
     - ``xcc_engine.v``
     - none
     - the ECO netlist
   * - Parasitics
     - ``xcc_engine.spef``
     - the kit's one RC set
     - the flow's extraction
   * - Constraints
     - ``constraints/common.sdc``, ``func.sdc``, ``shift.sdc``
     - all
     - sourced through ``func.sdc`` or ``shift.sdc``
   * - Scan chains
     - ``xcc_engine_scan_chains.txt``
     - none
     - every chain's flops in shift order, with their clocks and the
       latches

The macros have one Liberty view, at TT, which the block's own timing uses
at every corner with 10% derates instead of 5%. Every figure that rests on
a macro's timing or power is therefore an estimate: timing through a macro
in every view, the power and the static drop. The constraints take the mean clock arrival from
the sign-off tool's helper (``at_mean_arrival`` in its ``sdc.tcl``), which
the chip's timing sessions must also load, or replace by the reference
register it names.
