==================================================
Upstream burst transmitter: integration notes
==================================================

``utx`` is one flat hard block in sky130hd with six SRAM macros. Its outline is an L whose notch,
at the lower-right corner, holds the upstream SerDes PHY. The 132-bit bus, ``laser_en`` and the
line clock pass between the two across the notch's inner edges, and every other port sits on the
left or top edge. These notes give the SoC team what it needs to place, connect, time and power
the block.

Release 1.1 hands off two databases, both from run R6 (run records *Run R6* and *Kit update ECO
on the frozen database*). The frozen database is signed off (SIGNOFF PASS). The kit-update ECO
database is ``make eco`` on it, and its sign-off ended SIGNOFF PASS as well. The figures that name R6
come from the release's ``make signoff`` at commit c280e7a, which built the ECO database's views
and ran both sign-offs over the frozen views that the same flow had built. Release 1.0 (run R4)
has the same outline, pins, pin order, abstract and grid. The RTL after release 1.1 carries five
repairs, none of which changes a port. Its frozen layout, run R18 (run record *Run R18*), is signed
off (SIGNOFF PASS) and has the same outline; its kit-update ECO database is not signed off yet, so
no database after release 1.1 is a release, and every figure here is release 1.1's. What is open is listed at the end. Figures marked *estimate* rest on the SRAMs'
typical-only views.

Databases and views
===================

``make views`` builds the views of both databases, ``make frozen-views`` and ``make eco-views``
one set each. The two folders hold the same file names, so the SoC takes the ECO by switching
folders.

.. list-table::
   :header-rows: 1

   * - Database
     - Built as
     - Views in
   * - frozen
     - ``build/flow/6_final.odb``
     - ``build/flow/views/``
   * - kit-update ECO
     - ``build/flow/7_kit_eco.odb``, from the frozen one by ``make eco``
     - ``build/flow/views_eco/``

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Frozen and ECO
   * - ``utx.gds``
     - layout with the SRAMs' GDS merged in
     - each its own
   * - ``utx.v``
     - netlist
     - each its own, the ECO's without a banned cell
   * - ``utx_max.spef``, ``utx_nom.spef``, ``utx_min.spef``
     - OpenRCX extraction with the maximum, nominal and minimum rules
     - the kit's rules for the frozen database, the kit update's (met1 to met4 capacitance
       times 1.12) for the ECO
   * - ``utx_ss.lib``, ``utx_tt.lib``, ``utx_ff.lib``
     - timing models of the functional mode, one per corner, each made in a session of its own
       on its corner's extraction (ss on maximum, tt on nominal, ff on minimum RC)
     - each its own
   * - ``utx.lef``
     - abstract, cut to the L
     - identical (runs R4 and R6)
   * - ``utx_func.sdc``, ``utx_shift.sdc``
     - constraints of each mode as the block was timed
     - each its own, written from that database (the reference pins are its registers)
   * - ``utx_pin_order.csv``, ``utx_pin_order.txt``
     - pin order by edge (below)
     - identical (runs R4 and R6)
   * - ``serdes/serdes_phy.lef``, ``.lib``, ``.v``
     - black box of the SerDes PHY (below)
     - identical, and equal to the committed ``views/serdes``

The timing models leave out the constraints' driving cell, since the SoC's own drivers are in its
netlist and a driver in the model would count twice. The SDC files keep it, with the 20 fF load,
as the block was signed off. Their queries for standard cells name no library (``*/``), so they
read at every corner. Sign-off recorded setup slack of +0.265 ns at ss on the frozen database and
+0.087 ns on the ECO database (run R6).

The timing models cover the functional mode only. In it ``scan_en`` and ``test_mode`` are held
low and the scan flops' scan data checks are off, as in sign-off, so ``scan_in``, ``scan_en`` and
``test_mode`` carry no timing arc. The shift mode is handed off as SDC alone. ``VDD`` and ``VSS``
are power and ground pins (``pg_pin``) on voltage maps at each corner's nominal voltage (1.60,
1.80 and 1.95 V). The netlist has no supply ports.

Placement and connection
========================

The bounding box is 3,349.72 x 2,094.40 um. The notch is half its width and half its height,
1,674.86 x 1,047.20 um, from (1,674.86, 0) to (3,349.72, 1,047.20) in the block's coordinates.
The PHY goes into the notch with its lower-left corner at (1,674.86, 0) and the block's own
orientation, so that each of its pins abuts the block pin it faces. Signals inside the block use
met1 to met4, and met5 carries only the power straps.

.. list-table:: Pins by edge (runs R4 and R6, both databases)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer, least pitch
   * - left
     - ``s_axis_*``, ``clk_client``, ``rst_client_n``
     - 154
     - met3, 12.92 um
   * - top
     - ``dsr_*``, ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``rst_line_n``, ``scan_*``,
       ``test_mode``
     - 126
     - met2, 4.14 um
   * - notch, horizontal inner edge
     - ``clk_line`` at the corner, then ``serdes_txd[65:0]`` from bit 65 outwards
     - 67
     - met2, 24.38 um
   * - notch, vertical inner edge
     - ``serdes_txd[131:66]`` from bit 131 at the corner downwards, then ``laser_en``
     - 67
     - met3, 14.96 um

.. list-table:: Connections to the PHY
   :header-rows: 1

   * - ``utx`` port
     - PHY pin
     - Direction
   * - ``serdes_txd[131:0]``
     - ``txd[131:0]``
     - to the PHY
   * - ``laser_en``
     - ``laser_en``
     - to the PHY
   * - ``clk_line``
     - ``clk_line``
     - from the PHY

The abstract has the bounding box as its size, since LEF gives a macro a rectangle, but its
obstructions cover only the L, so the PHY's abstract fits the notch. A placer that checks overlap
by bounding box alone will still report the two as overlapping. The obstructions cover every layer
from li1 to met5, so no SoC wire crosses the block.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Port
   * - ``clk_line``
     - 12.8 ns (78.125 MHz)
     - SerDes PHY, loop-timed
     - notch corner
   * - ``clk_client``
     - 12.0 ns (83.3 MHz)
     - SoC, asynchronous to the others
     - left edge
   * - ``clk_ring``
     - 40.0 ns (25 MHz)
     - register ring, asynchronous
     - top edge

The downstream receiver link (``dsr_*``) is timed on ``clk_line``. The SoC must deliver it with
the same frequency and a fixed phase, since the block takes it without a synchronizer. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps. Each clock has its own tree from its
port. The timing models carry each tree's insertion delay as clock tree path arcs for the SoC's
balancing. Their rising-edge figures, least to greatest, are below.

.. list-table:: Clock insertion delay in ns (run R6)
   :header-rows: 1

   * - Clock
     - Database
     - ss
     - tt
     - ff
   * - ``clk_line``
     - frozen
     - 4.58 to 5.17
     - 2.50 to 2.87
     - 1.62 to 1.87
   * - ``clk_line``
     - ECO
     - 4.76 to 5.45
     - 2.61 to 3.01
     - 1.69 to 1.95
   * - ``clk_client``
     - frozen
     - 4.50 to 5.01
     - 2.51 to 2.85
     - 1.63 to 1.84
   * - ``clk_client``
     - ECO
     - 4.73 to 5.16
     - 2.58 to 2.90
     - 1.65 to 1.87
   * - ``clk_ring``
     - frozen
     - 3.35 to 3.79
     - 1.86 to 2.10
     - 1.23 to 1.37
   * - ``clk_ring``
     - ECO
     - 3.47 to 4.18
     - 1.93 to 2.29
     - 1.27 to 1.48

In scan shift the tester drives all three clock ports at 20 MHz from one source.

Resets
======

``rst_line_n``, ``rst_client_n`` and ``rst_ring_n`` are active low, one per domain. They can be
asserted and released asynchronously, because each is released through a two-stage synchronizer
in its own domain. A domain takes its first input at the third rising edge of its clock after its
reset port rises. A reset must be held low for at least four cycles of the slower of ``clk_line``
and ``clk_client``.

A line or client reset also makes the other of the two domains flush, while a ring reset leaves
both with their last committed configuration (specification, Resets and flush). After a line or
client reset the domain takes no grant and no frame until the ring node has committed its
configuration again. At the nominal periods ``dsr_gate_ready`` and ``s_axis_tready`` are high
again within 300 ns of the reset port's release, and only while ``clk_ring`` runs, at power-up
too (interface, Commit). With ``test_mode`` high the synchronizers are bypassed and the tester
drives the resets directly.

Port budgets
============

The budgets are the delay outside the block. The SoC side of every port is taken as a
sky130_fd_sc_hd__buf_2 driver and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Counted from
   * - ``serdes_txd[131:0]``, ``laser_en``
     - 4.5 ns output delay, 0 ns hold
     - the ``clk_line`` pin, so our insertion delay comes out of the block's share
   * - ``dsr_*``
     - 5.8 ns input and output delay
     - the mean ``clk_line`` arrival at our registers
   * - ``s_axis_*``
     - 6.6 ns input, 6.0 ns output delay
     - the mean ``clk_client`` arrival at our registers
   * - ``ring_*``
     - 16 ns input and output delay
     - the mean ``clk_ring`` arrival at our registers
   * - ``scan_in``, ``scan_en``, ``scan_out`` in function
     - 5.12 ns (40% of the line period), checked on ``scan_out`` alone
     - the mean ``clk_line`` arrival
   * - every port in scan shift
     - 20 ns (40% of the 50 ns period)
     - the mean arrival of its interface's clock
   * - ``rst_*_n``
     - none, as they are asynchronous
     - inside the block each reaches its synchronizers within 12 ns of the port

The mean arrival stands in the SDC files as a reference pin, the clock pin of the register nearest
the mean. The SDC files are written at tt, so they keep the tt choice at every corner, while
sign-off picks the register nearest the mean at each corner. A path from or to a port (the SerDes
outputs aside) can therefore read a little apart from sign-off at ss and ff. In run R2 the shift
mode's recovery from ``rst_line_n`` at ss read 0.072 ns less from the frozen database's
``utx_shift.sdc`` than in sign-off. Every output leaves from a register and every input lands in
one, with no logic between. In run R6 the SerDes bus passes output setup at every corner (+1.189 ns
at ss on the frozen database, +1.024 ns on the ECO's), and port skew on ``clk_line`` at ss is
0.269 ns on the frozen database and 0.339 ns on the ECO's, which pass (limit 0.5 ns).

Test mode and scan
==================

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Shift
   * - ``scan_en``
     - low
     - high
   * - ``test_mode``
     - low
     - high, bypasses the reset synchronizers and holds ``laser_en`` in reset
   * - ``scan_in[7:0]``
     - not sampled
     - chains 0 to 7
   * - ``scan_out[7:0]``
     - follows the last flop of each chain, known after reset, carries nothing for the SoC
     - chains 0 to 7

Eight chains hold every flop but ``laser_en``, with lockup latches where a chain changes clock.
In run R6 the scan shift simulation returned every chain's pattern with ``laser_en`` low through
shift and capture (12 of 12 on the frozen final netlist, and 12 of 12 on the ECO netlist by hand),
and no control output, ``scan_out`` included, was unknown after reset (8 of 8 on each). Only the functional and the shift mode are timed.
Capture, with ``scan_en`` low and ``test_mode`` high, has no constraints of its own. The shift mode
passes in the frozen database, with setup at +17.969 ns at ss and hold at +0.042 ns at ff, and in
the ECO database with setup at +17.823 ns at ss and hold at +0.050 ns at ff (run R6).

Power grid
==========

The block takes power on the SoC's met5 grid. Each met5 strap is a block pin, horizontal and
3.2 um wide, and the grid is the same in both databases (runs R4 and R6, acceptance).

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch and offset
   * - met5
     - VDD and VSS straps, block pins
     - 3.2 um
     - 180 um per net, centred from the lower edge at 180 um (VDD) and 90 um (VSS)
   * - met4
     - VDD and VSS straps in pairs 4 um apart, over the standard cells
     - 1.6 um
     - 40 um
   * - met1
     - rails along the rows, cut back at the SRAMs
     - 0.48 um
     - row height 2.72 um

The abstract has 11 VDD straps (180 to 1,980 um) and 12 VSS straps (90 to 2,070 um) (runs R4 and R6).
In the upper leg every strap crosses the whole width. In the lower leg they start at the left edge
and stop short of the notch, VDD at x = 1,671.92 um and VSS at x = 1,666.32 um. The SRAMs' own
met4 rings join the met5 straps that cross them.

Static IR drop is analysed with each met5 strap fed at its ends on the outline, where the SoC's
straps continue. The feed points are the ``[power]`` table of ``signoff/utx.toml``, written by
``scripts/ir_sources.tcl``, which gives the same 22 VDD and 18 VSS points on both databases (runs
R4 and R6). Upper-leg straps are fed at both ends (x = 1.60 and 3,348.12 um). In the lower leg the VDD
straps are fed at the left edge and at their notch end (x = 1,670.32 um), and the VSS straps at the
left edge alone. Those VDD straps end 2.94 um short of the notch edge, and the script takes an end
within 3 um of the outline as fed. Unless the SoC's grid reaches those ends, the lower leg is fed
from the left edge alone and its drop is higher than analysed. The limit is 3% per rail counted
from those points, so the SoC's own drop to them adds to it. Run R6 gave VDD 1.25% (22.5 mV) and
VSS 1.35% (24.3 mV) on the frozen database with 8 mW for each SRAM (*estimate*), and VDD 1.26% (22.7 mV) and VSS 1.37% (24.7 mV) on
the ECO database.

SRAMs
=====

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Use
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4
     - frame staging buffer
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - descriptor rings

Their LEF, GDS and Liberty come from the kit's sky130_sram_macros. The Liberty exists at the
typical corner only, so the block's constraints give the SRAMs twice the cell derate (10%) at
every corner. These figures rest on it and are *estimates*: every timing path from or to an SRAM,
the half-cycle capture of read data, power (155.1 mW on the workload at tt on the frozen database, run R6) and IR
drop. The kit's Liberty limits address and mask slew to 0.04 ns, which no
driver meets at the slow corner. The flow and sign-off read a copy of that Liberty in which these
pins carry 0.75 ns instead, so they are held to 0.75 ns in both modes, and every other pin to the
constraints' 1.5 ns. DRC did not check inside the SRAMs, and LVS took them as black boxes.

Pin order file
==============

``scripts/write_pin_order.tcl`` reads a final database and writes one row per signal pin:
name, direction, edge, order along the edge, layer and centre in um. The edges are found from the
die polygon. Outer edges count along the outline counter-clockwise, and the two notch edges from
the inner corner outwards. The text file gives each edge's start, pin count, layer, smallest
pitch and the pins with buses run together. The script fails when a pin touches no edge, when a
bus that the pin plan gives as a slice is off its edge or out of its bit order, or when
``clk_line`` is not first from the notch corner. Supply pins are left out of the list, since they
are the met5 straps above.

SerDes black box
================

``views/serdes`` holds a stand-in for the PHY until its own views arrive: a LEF abstract, a
Liberty view and a Verilog stub of ``serdes_phy``. ``scripts/write_serdes_views.tcl`` writes them
from the outline and the notch pins of a database. ``make views`` writes them from each database
and stops when they differ from the committed ones.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Place
   * - ``txd[65:0]``
     - in
     - top edge, facing ``serdes_txd[65:0]``
   * - ``txd[131:66]``, ``laser_en``
     - in
     - left edge, facing ``serdes_txd[131:66]`` and ``laser_en``
   * - ``clk_line``
     - out
     - top edge next to the corner, facing ``clk_line``

The abstract is 1,674.86 x 1,047.20 um, class BLOCK, with each pin the mirror of ours across the
shared edge on the same layer. Its body is obstructed on li1 to met5 except for the strips that
hold the pins, and it has no supply pins. The Liberty view gives ``txd`` and ``laser_en`` a setup
of 4.5 ns and a hold of 0 ns against an internal pin ``clock``, which reaches ``clk_line`` with no
delay, and 20 fF of input capacitance. These are exactly our SerDes output budget. The SoC
creates the line clock on the PHY's ``clock`` pin with a period of 12.8 ns. Any wire between the
two sets of pins, on the clock or on the data, comes out of the PHY's share. The real PHY must
need no more than 4.5 ns of setup and 0 ns of hold against its clock output.

What is open
============

Both sign-offs of release 1.1 passed, and the pending list (``signoff/pending``) is empty. Our
own checks on the frozen database pass, the clock-tree report included (``clk_line`` register skew
0.581 ns at ss against 0.640 ns, 5% of the period). On the ECO database they are not part of the
sign-off; run by hand, the scan shift and reset simulations pass and the clock-tree report fails on
``clk_line`` at 0.697 ns, since the ECO has no latency trim. The ECO database's acceptance checks
pass: no banned cell among 495,956 instances, outline, pins, macros and power grid unchanged, and
99.77% of the frozen cells outside the banned families at their frozen place.

The sync pattern, the delimiters and the FEC pad position have not been found in public material
on IEEE 802.3 clause 76 and must be checked against the OLT's receiver before tape-out. The CRC-8
agrees with a public EPON dissector (specification, FEC and Burst framer).
