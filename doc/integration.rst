Windflower-ANC integration notes
================================

``windflower_anc`` is the adaptive noise and feedback cancellation core of
the hearing-aid audio chip. It is integrated as one flat hard block in IHP SG13G2 with
twelve two-port SRAM macros inside. The block has one supply, ``VDD`` and
``VSS`` at 1.2 V, and the macros' ``VDDARRAY`` is joined to ``VDD`` inside.
Signals inside the block use Metal1 to Metal5, and the supply grid uses
Metal5, TopMetal1 and TopMetal2. The abstract LEF obstructs every layer from
Metal1 to TopMetal2 over the block's own shapes.

The block is handed off as release 1.2, the clean build clean-8 (run record
clean-7) made from commit 9d3ab0d, and the hand-off views are written from
the same database. Every figure that depends on the layout names its run.
Where the notes still quote an older run, because no later figure is
recorded, that run is named as well. Figures that come from the
specification, the interface or the constraints hold for every run.

Run clean-8 is signed off. Its recorded sign-off run and the ``--release``
run both end SIGNOFF PASS, the project's own checks pass, and sign-off's
pending list is empty. The worst setup slack at the slow corner is
+0.233 ns in func and bist and +0.189 ns in shift, and the worst hold slack
is +0.074 ns, at the fast corner in shift and capture.

The die is 3:2 like the core (specification, section Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Outline of run clean-8
     - um
   * - die
     - 2,222.40 x 1,481.76
   * - core
     - 2,188.80 x 1,459.08
   * - core offset from the die's south-west corner (x, y)
     - 16.80, 11.34

The hand-off scripts read the outline from the database and never from these
notes.

Pins
----

Every signal pin lies on the die edge. The pin order file
``flow/windflower_anc/pin_order.cfg`` gives each edge's range and the order
of its pins, which are spread evenly over the range and then snapped to the
routing tracks. Positions count from the die's south-west corner, up the west
edge and east along the north and south edges. Bus bits are listed from bit
0, so bit 0 is nearest the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 16 46 10 9 9

   * - Edge
     - Range (um)
     - Pins
     - Count
     - Layer
     - Pitch
   * - west
     - 20 to 40
     - ``clk_core``, ``rst_core_n``
     - 2
     - Metal3
     - 20 um
   * - west
     - 420 to 1,040
     - sample ports, each valid followed by its data, in the order
       ``ref0``, ``ref1``, ``err``, ``fwd``, ``mic``, ``spk``, ``fbc``
     - 119
     - Metal3
     - 5.25 um
   * - north
     - 20 to 330
     - ``hclk``, ``hresetn``, AHB-Lite inputs, then outputs
     - 88
     - Metal4
     - 3.56 um
   * - south
     - 20 to 330
     - ``test_mode``, ``test_se``, the six scan clocks, the BIST pins,
       ``test_si[0:15]``, ``test_so[0:15]``
     - 43
     - Metal4
     - 7.38 um

The sample pins face the decimators, the AHB-Lite pins lie above the bus
slave at the west end of the north edge, and the test pins lie below the BIST
controller at the west end of the south edge. The east edge has no pins.

The pin table in the hand-off folder (``windflower_anc_pins.csv``) is read
from the final database by ``scripts/pin_table.tcl``. It gives each of the
252 signal pins with its direction, edge, layer and centre in um from the
die's south-west corner. The script fails when a pin has no placed shape,
touches no edge or a corner, or lies on another edge than the pin order file
gives. The clock and reset pins of run clean-1 are these. The pin order
file, the pin placement script and the outline have not changed since, and
the pin table of run clean-8 is in release 1.2's hand-off folder.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 24 24

   * - Pin
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``clk_core``
     - west
     - Metal3
     - 0.36
     - 20.16
   * - ``rst_core_n``
     - west
     - Metal3
     - 0.36
     - 39.90
   * - ``hclk``
     - north
     - Metal4
     - 20.16
     - 1,481.40
   * - ``hresetn``
     - north
     - Metal4
     - 23.52
     - 1,481.40
   * - ``clk_scan0`` to ``clk_scan5``
     - south
     - Metal4
     - 34.56, 42.24, 49.44, 57.12, 64.32, 71.52
     - 0.36

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``clk_core``
     - 140 MHz
     - chip clock generator
     - west edge, 20 um from the south-west corner
   * - ``hclk``
     - 50 MHz
     - AHB-Lite fabric, asynchronous to ``clk_core``
     - north edge, 20 um from the north-west corner
   * - ``clk_scan0`` to ``clk_scan5``
     - 25 MHz
     - six separate tester pins
     - south edge, near the south-west corner

The chip must assume no phase relation between ``hclk`` and ``clk_core``.
Every crossing between them is a handshake inside the block. The scan clocks
are needed only in the scan modes, and the tester drives each of them from
its own pin.

Each port budget counts from the clock's mean arrival at the block's
registers, not from the clock pin. The SDC therefore gives every such input
and output delay against the clock pin of one register (``-reference_pin``),
the register whose arrival is nearest the mean at both corners. The chip's
timer takes that pin's latency from the block's netlist and SPEF. For
example, a decimator register must get ``smp_err_data`` to the pin within
3.2 ns of the core clock edge as it arrives at the block's registers, and the
block keeps the rest of the 7.142 ns period, less 0.215 ns of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 14 12 12 30

   * - Ports
     - Clock
     - Input
     - Output
     - Modes
   * - ``smp_*``
     - ``clk_core``
     - 3.2 ns
     - 3.2 ns
     - func, bist
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 9 ns
     - 10 ns
     - func, bist
   * - ``rst_core_n``, ``test_bist_start``, ``test_si``, ``test_so``,
       ``test_bist_done``, ``test_bist_fail``
     - none
     - 7.142 ns
     - 7.142 ns
     - func, bist (a bound on the path, with no hold check)
   * - ``smp_*``, ``ahb_*``, ``test_si``, ``test_bist_start``, and in
       capture ``test_se``, every output
     - ``clk_scan5`` in, ``clk_scan0`` out
     - 16 ns
     - 16 ns
     - shift, capture (see Scan test)

The SDCs drive every input with ``sg13g2_buf_4`` and load every output with
20 fF, or 10 fF on the sample outputs in the functional modes. In sign-off's
timing of run clean-8 the mean clock arrival at the slow corner is 2.585 ns
for ``clk_core`` and 2.673 ns for ``hclk``. No fast-corner mean is recorded for
clean-8. On run clean-1 it was 1.11 ns for ``clk_core`` and 1.17 ns for
``hclk``.

``make check-clocks`` measured the block's clock trees on run clean-8, on the
final extraction with the capacitance taken times 1.12 at the slow corner as
sign-off takes it. The tree has no SRAM clock advance. Every tree is within
its limits.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Clock, slow corner
     - Latest sink
     - Skew
     - Limit
   * - ``clk_core`` (func, bist)
     - 2.780 ns
     - 0.430 ns
     - 3.0 ns and 0.6 ns
   * - ``hclk`` (func, bist)
     - 2.732 ns
     - 0.160 ns
     - 0.6 ns
   * - scan groups G0 to G5 (shift, capture)
     - 2.521 to 2.768 ns
     - 0.203 to 0.272 ns
     - 0.6 ns in each group

Resets
------

``rst_core_n`` resets the ``clk_core`` side and ``hresetn`` the ``hclk``
side. Both can be asserted at any time, alone or together, and both clocks
must run while either is low, because each reset reaches the other side of
the crossings on that side's clock edges. The minimum low time is 60 ns for
``rst_core_n`` (three ``hclk`` periods, so that the bus side has entered its
reset before the core side leaves it) and 20 ns for ``hresetn``, so one
chip-level reset pulse of 1 us serves both. ``rst_core_n`` can be
released at any time, because it is synchronized inside. ``hresetn`` must be
released in step with ``hclk`` by a fabric register, because the bus side
uses it directly, and it is timed like the other AHB-Lite inputs.

After ``rst_core_n`` is released the block clears its memories, which takes
262 ``clk_core`` cycles (about 1.9 us). Frames that start in that time are
bypass frames, so the speaker sample is the forward path plus the injected
noise. The specification (section Resets) gives what each reset does alone.
The bench's reset run (``test=resets``) passes on the RTL and on the final
netlist of run clean-8.

Supply taps and grid
--------------------

The grid uses Metal5, TopMetal1 and TopMetal2 over the Metal1 followpins.
Metal5 runs across each macro row in 2 um straps at 20 um pitch to take the
macros' supply pins. TopMetal1 runs north to south at about 98 um pitch and TopMetal2 east to
west at about 95 um pitch, each as pairs of a 10 um ``VDD`` strap and a 10 um
``VSS`` strap 5 um apart. The abstract LEF gives ``VDD`` and ``VSS`` as their
16 TopMetal2 straps each, across the core.

The chip grid must feed each rail at five fixed taps on TopMetal2, three on
the north edge at 1/6, 1/2 and 5/6 of the width and two on the east edge on
the strap pairs nearest 1/3 and 2/3 of the height. Each tap lands on a strap
of its own net, with the ``VSS`` strap of a pair 15 um above the ``VDD``
strap. The table gives the tap centres of run clean-8 in um from the die's
south-west corner, as the sign-off configuration sets them.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Tap
     - ``VDD``
     - ``VSS``
   * - north, 1/6
     - 370.40, 1,445.29
     - 370.40, 1,460.29
   * - north, 1/2
     - 1,111.20, 1,445.29
     - 1,111.20, 1,460.29
   * - north, 5/6
     - 1,852.00, 1,445.29
     - 1,852.00, 1,460.29
   * - east, near 1/3
     - 2,200.60, 495.99
     - 2,200.60, 510.99
   * - east, near 2/3
     - 2,200.60, 970.64
     - 2,200.60, 985.64

The block's static IR limit of 2% of the supply at 1.25 times the measured
power (specification, section Power grid) covers the drop inside the block
only, from these taps. The drop in the chip grid up to the taps comes on top,
and the chip's share must be set with that in mind.

IR drop
-------

Both workloads were analysed on run clean-8 with the static solver of
OpenROAD 26Q2 (``psm``) at the typical corner, with the kit's layer resistances, from the five taps of each
rail. The functional workload has every filter adapting on broadband noise
with full noise injection, and its activity is the one that ``signoff run``
recorded from the bench's workload run on the final netlist
(``make check-ir-func``). The shift workload shifts random fill through all
groups, with the activity from the shift simulation (``make check-ir``).
Both reports are in the hand-off folder. Each gives the power, the drop of
each rail at that power and at 1.25 times it, the worst terminal with its
place, the taps and the tool. The functional report measures its own power
on the recorded activity and fails when that power is more than 5% away from
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Workload
     - Power
     - ``VDD`` at 1.25 times
     - ``VSS`` at 1.25 times
   * - functional
     - its own, within 5% of sign-off's 97.08 mW
     - 10.52 mV (0.88%)
     - 6.94 mV (0.58%)
   * - shift
     - 44.10 mW
     - 3.78 mV (0.32%)
     - 2.79 mV (0.23%)

Both are well within the 24 mV limit. Sign-off's own ``ir`` check on the
same run reads 8.35 mV (0.70%) on ``VDD`` and 5.48 mV (0.46%) on ``VSS`` for
the functional workload at 97.08 mW.

The places of clean-8's worst terminals are given in its reports only. On
run clean-1 both hand-off reports put the worst ``VDD`` terminal at
(1,397.5, 159.3) um and the worst ``VSS`` terminal at (168.4, 525.1) um, and
sign-off's check put them at (1,390.8, 158.8) um and (170.6, 525.8) um.

Timing views
------------

The timing views are written from the final database, one corner or mode a
session, and ``make handoff`` collects them. Release 1.2's views come from
the final database of run clean-8.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - View
     - Contents
     - Corner or mode
   * - ``windflower_anc_slow.lib``
     - timing model of the functional mode
     - slow, 1.08 V, 125 C
   * - ``windflower_anc_fast.lib``
     - timing model of the functional mode
     - fast, 1.32 V, -40 C (SRAM model at -55 C)
   * - ``windflower_anc.v``
     - gate-level netlist without fill and decap cells
     - all
   * - ``windflower_anc_slow.spef``
     - parasitics, capacitance times 1.12
     - slow
   * - ``windflower_anc_fast.spef``
     - parasitics, capacitance times 0.88
     - fast
   * - ``windflower_anc.spef``
     - parasitics, nominal capacitance
     - typical, and the IR reports
   * - ``windflower_anc_func.sdc``, ``_bist``, ``_shift``, ``_capture``
     - constraints of each mode
     - one mode each

The Liberty models are written with propagated clocks on their corner's
extraction, and with no driver on the inputs, so that the chip's own driver
counts in each input arc. Each corner is written in a session of its own,
because with both corners loaded the fast model took the slow corner's clock
to output and hid hold misses at the chip level. The models cover the
functional mode only, so scan and BIST timing at the chip level needs the
netlist, the corner's SPEF and the mode's SDC.

All three SPEF files come from OpenROAD's one RC rule set for the kit.
Sign-off takes the rules' capacitance times 1.12 at the slow corner and 0.88
at the fast one, and ``make views`` does the same. In each corner's session it
extracts the final layout again, scales the coupling and ground capacitance by
the factor (resistance is left as extracted), writes the corner's SPEF and
then the corner's Liberty model on it. A chip timer should read
``windflower_anc_slow.spef`` at the slow corner and ``windflower_anc_fast.spef``
at the fast corner. The nominal ``windflower_anc.spef`` serves the typical
corner, where sign-off applies no factor, and is the extraction that the IR
reports were computed on.

On clean-4's final database the corner extraction moves the slow model's
clock-to-output arcs by +0.060 to +0.315 ns and the fast model's by -0.124 to
-0.024 ns against models written on the nominal extraction. Release 1.1's
hand-off folder (built on 13faaa8) still holds those nominal models and the
nominal SPEF alone, so a chip timer that reads it needs the factors above.

Each SDC is written by OpenSTA from the mode's constraint file, with the
parasitics read first, so that the reference registers of the port budgets
come from the extracted tree. It reads no other file and calls no procedure.

Standard-cell Liberty revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow, the project's checks and the timing views read the kit's
standard-cell Liberty, revision 0.1.4. Sign-off reads the flow platform's copy
of the same library, revision 0.1.3.

``scripts/lib_revisions.tcl`` times the final layout in func mode under each
revision, setup at the slow corner on ``windflower_anc_slow.spef`` and hold at
the fast corner on ``windflower_anc_fast.spef``, with the standalone func SDC
and the kit's SRAM models in both cases.
The figures therefore include the SDC's 5% early and late derates on every
cell and net delay, its clock uncertainty and clock reconvergence pessimism
removal. They do not include sign-off's own extraction or its choice of the
port budgets' reference registers at each corner. ``make handoff`` writes the
report into the folder (``windflower_anc_lib_revisions.txt``), with the worst
10 endpoints of each check under 0.1.4 and their slack under 0.1.3.

On the release 1.2 layout (run clean-8, in its hand-off) the script gives the
following.

.. list-table::
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - Check
     - Worst endpoint under both revisions
     - 0.1.4
     - 0.1.3
     - Difference
   * - setup, slow
     - ``gen_lane[2].u_lane.u_coef_bank.bist_bg_q[0]$_DFF_P_/D``
     - +0.160 ns
     - +0.233 ns
     - -0.073 ns
   * - hold, fast
     - ``u_sample_in.smp_mic[12]$_DFFE_PN0P_/SCD``
     - +0.064 ns
     - +0.088 ns
     - -0.024 ns

Across the ten worst endpoints under 0.1.4 the difference is -0.073 to -0.220
ns for setup and -0.019 to -0.024 ns for hold; no endpoint is below zero under
either revision. With 0.1.3 the script gives sign-off's own worst func slacks
for the run (+0.233 ns setup, +0.088 ns hold).

On the release 1.1 layout (run clean-4) the script gave the following.

.. list-table::
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - Check
     - Worst endpoint under both revisions
     - 0.1.4
     - 0.1.3
     - Difference
   * - setup, slow
     - ``u_sequencer.u_sum[9]$_DFFE_PN0P_/D``
     - -0.077 ns
     - +0.068 ns
     - -0.145 ns
   * - hold, fast
     - ``gen_lane[3].u_lane.u_coef_bank.u_macro/A_ADDR[6]``
     - +0.061 ns
     - +0.079 ns
     - -0.018 ns

The kit's revision is the slower one on every listed path. Across the ten
worst endpoints the difference is -0.145 to -0.146 ns for setup, all on bits
of ``u_sequencer.u_sum``, and -0.018 to -0.022 ns for hold. With 0.1.3 the
script gives sign-off's own worst slacks for the run (run record clean-4).
With 0.1.4, 16 setup endpoints were below zero there (-0.393 ns in total), and
none with 0.1.3. A chip timer that reads the netlist and the SPEF files should take
revision 0.1.3 to reproduce sign-off.

Modes
-----

Two pins set the mode (specification, section Clocks and modes). In test
mode every group clock mux selects its scan clock, so ``clk_core`` and
``hclk`` may then be stopped.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 22 40

   * - Mode
     - ``test_mode``
     - ``test_se``
     - ``rst_core_n``, ``hresetn``
     - Clocks and entry
   * - func
     - 0
     - 0
     - released
     - ``clk_core`` and ``hclk`` running
   * - bist
     - 0
     - 0
     - released
     - as func, entered by a rising edge of ``test_bist_start`` or by writing
       1 to ``BIST_CTRL`` (0x060), and left when the run ends
   * - shift
     - 1
     - 1
     - held at 1
     - all six scan clocks, staggered
   * - capture
     - 1
     - 0, driven by the tester
     - held at 1
     - one scan clock pulsed

Memory BIST
-----------

BIST runs in the functional clocking and tests all twelve macros in parallel
through their BIST ports. A start is taken between frames. From the pin, a
rising edge of ``test_bist_start`` starts a run, and the pin must stay high
and low for at least 3 ``clk_core`` cycles each. With the sequencer idle the
run is granted 5 cycles after the edge, counted from the ``clk_core`` cycle
in which the pin rises, and one cycle later when the rise meets the sampling
edge. From AHB-Lite, software writes 1 to
``BIST_CTRL``, polls ``STATUS.BIST_DONE`` (bit 2) and reads ``BIST_RESULT``
(0x064), in which bit 3j is lane j's coefficient bank, bit 3j+1 its reference
bank, bit 3j+2 its filtered bank and bit 16 ``DONE``.

``test_bist_done`` rises 10,259 ``clk_core`` cycles (73.3 us) after the
grant, so 10,264 cycles after a pin edge with the sequencer idle, and
``test_bist_fail`` is then valid. Both are static levels for the tester. The
memory clear follows, and the filters start again from the cleared state.

The bench's BIST run passes on the final netlist in run clean-8 (sign-off's
``gatesim``, from three random start states and all ones). It starts BIST
from the pin in mid-frame and with the sequencer idle, where it checks the
10,264 cycles exactly, and from ``BIST_CTRL`` at offsets across a whole
frame, and each time it checks ``test_bist_fail`` low and every flag of
``BIST_RESULT`` clear. A bridge between two data bits of one macro, planted
by sign-off in the RTL, makes the same run fail.

Scan test
---------

In run clean-8 all 6,795 scan flops outside the spare cells are on 16
chains in six shift groups. The 148 spare flops (section Spare cells) are on
no chain, hold their tied inputs and need no pattern. The tester runs 40 ns
cycles, and each scan clock is high for 20 ns from its rising edge.

Both resets are held at 1 through shift and capture. In a shift cycle
``test_mode`` and ``test_se`` are 1, and group g's clock rises at 3g ns, so
``clk_scan0`` rises at 0 ns and ``clk_scan5`` at 15 ns. In a capture cycle
``test_se`` is 0 and exactly one group's clock pulses, rising at 0 ns, while
the other five stay low. Every tester input, ``test_se`` and ``test_si`` among
them, may change between 0 and 16 ns after the rising edge of ``clk_scan5`` at
its pin, and must then hold until its next rising edge. In shift that is 15 to
31 ns into the cycle, and in capture 0 to 16 ns. The outputs are strobed
from 24 ns into the cycle until the next rising edge of ``clk_scan0``. While
``test_mode`` is high the block reads the sample inputs as 0, so the tester
may drive them with any value.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Tester cycle
     - Scan clocks
     - ``test_se``
   * - shift
     - all groups, group g rising at 3g ns
     - 1
   * - after the last shift
     - none
     - falls at most 16 ns into the cycle
   * - capture
     - one group, rising at 0 ns
     - 0, rises at most 16 ns into the cycle
   * - next shift
     - all groups, staggered
     - 1

A capture pulses one group only, because the six clocks come from separate
tester pins whose alignment is not controlled (specification, section Capture
rule). The patterns must cycle the pulsed group to reach the paths into every
group.

Chain i runs from ``test_si[i]`` to ``test_so[i]``. The chains of run clean-8
hold 424 or 425 flops, so a load or unload takes 425 shift cycles
(17.00 us), and a chain of 424 takes one pad bit. A chain that passes into a
later-clocked group has a lockup latch (``sg13g2_dllrq_1``) on the earlier
group's clock, which holds the bit while that clock is high. The later group
then still captures the old bit 3 ns after the earlier one has launched.
Run clean-8 has five such latches. Its split of each chain over the groups
is not recorded, so the table gives the chains of run clean-1, which held
422 or 423 flops.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Chain
     - Flops
     - Groups (flops)
     - Lockup latch
   * - 0
     - 422
     - G0
     -
   * - 1
     - 423
     - G0
     -
   * - 2
     - 423
     - G0 (122), G1 (301)
     - ``scan_lockup_2_0``, G0 to G1
   * - 3
     - 422
     - G1
     -
   * - 4
     - 423
     - G1 (237), G2 (186)
     - ``scan_lockup_4_1``, G1 to G2
   * - 5
     - 423
     - G2
     -
   * - 6
     - 422
     - G2 (351), G3 (71)
     - ``scan_lockup_6_2``, G2 to G3
   * - 7, 8
     - 423
     - G3
     -
   * - 9
     - 422
     - G3 (43), G4 (379)
     - ``scan_lockup_9_3``, G3 to G4
   * - 10, 11
     - 423
     - G4
     -
   * - 12
     - 422
     - G4 (222), G5 (200)
     - ``scan_lockup_12_4``, G4 to G5
   * - 13 to 15
     - 423
     - G5
     -

In run clean-8 the groups hold 975, 968, 968, 968, 1,447 and 1,469 scan
flops (G0 to G5). ``make check-scan`` shifts a pattern through every chain of
the final netlist of run clean-8 with these clocks and input times. All 16
chains give back their pattern, and the five lockup latches hold their bits.
``make check-capture`` loads the chains, pulses one lane's group and unloads,
and shows that each macro input net of the lane is seen through its SRAM
wrapper's bypass, except the BIST data branches behind fan-out buffers,
which are left to BIST. On run clean-8 it passes on all four lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - Forced macro pin nets
     - Observed through the bypass
     - Left to BIST
   * - 0
     - 200
     - 182
     - 18
   * - 1
     - 195
     - 179
     - 16
   * - 2
     - 194
     - 179
     - 15
   * - 3
     - 197
     - 181
     - 16

No ATPG patterns come with the block.

Spare cells
-----------

From commit ce1ee26 on, the block carries 74 groups of spare cells for
metal-only changes after the masks are made (specification, section Spare
cells). Release 1.2 is the first release with them, and release 1.1 has
none. Each group holds two
inverters, a NAND2, a NOR2, an AND2, an OR2, an XOR2, a 2:1 mux, an AOI21, an
OAI21, an ``sg13g2_buf_8``, two scan flops (``sg13g2_sdfrbpq_1``) and two
antenna diodes, with their own tie cells. The inputs are tied and the outputs
are open, so the spares draw only leakage, and the spare flops clock with
their group's tree. The spare table in the hand-off folder
(``windflower_anc_spares.csv``) gives every spare's cell, group and place in
um from the die's south-west corner, read from the final layout. The spares
are in the netlist and the GDS like any other cell, and the chip needs no
action for them. In run clean-8 ``make check-spares`` found all 1,480 spares
as planned, 21 groups in each logic band and 32 in the west column, with
21,885 um2 of cells (1.96% of the standard-cell area).

Release 1.3
-----------

Release 1.3 changes one rule of the function and nothing at the block's
boundary. When a strobe set closes on the time-out without its error strobe,
the frame that runs next holds the adaptation of ``w0``, ``w1`` and ``s``, so
that the reused error sample is not applied a second time (specification,
section Reused error sample). Ports, registers, timing budgets, pins, the
outline and the supply taps are those of release 1.2. ``CTRL`` reads back as
written and ``STATUS.MISSING`` is set as before. A chip that never lets a set
time out sees no difference.

The change is made in the metal layers of release 1.2 from nine of its spare
cells, all in the west column. Run metal-2 on a rebuild of release 1.2
(run record metal-1) gives these.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Spare
     - Group and place (um)
     - Use
   * - ``spare_g08_nor2``, ``spare_g08_and2``
     - g08, (74.9, 468.7) and (76.8, 468.7)
     - the set closes on the time-out without the error strobe
   * - ``spare_g08_dff_1``
     - g08, (83.0, 464.9)
     - ``u_sample_in.ready_err_missing``, scan chain 12
   * - ``spare_g14_dff_0``
     - g14, (343.7, 646.4)
     - ``u_sequencer.hold_adapt``, scan chain 10
   * - ``spare_g13_mux2``, ``spare_g13_inv_1``
     - g13, (226.1, 650.2) and (209.8, 650.2)
     - the hold taken at each frame start, and its inverse
   * - ``spare_g23_and2``, ``spare_g19_and2``
     - g23, (493.4, 1013.0) and g19, (493.4, 831.6)
     - ``ADAPT_C`` and ``ADAPT_S`` gated as the sequencer loads them
   * - ``spare_g19_diode_0``
     - g19, (518.4, 827.8)
     - antenna diode on the inverse hold net

Sign-off's frozen comparison with release 1.2's database finds no change to
the base layers (every cell and filler in its place), the pins, the pin
order, the outline or the TopVia1, TopMetal1, TopVia2 and TopMetal2 shapes,
and no cell added, removed, resized or moved. Only wires and vias of Metal1
to Metal5 differ. The stage routed 28 nets again: the eight new nets, the
functional nets that gained or lost a pin (``frame_start``, ``err_valid_in``,
``u_sample_in.got[2]``, the timed-out net ``_042460_``, the two settings
nets, two reset nets, and the scan nets ``smp_x0[7]`` and
``u_sequencer.c_q[0]`` where the two flops join their chains) and the spare
tie nets that the used pins left. The detailed router rerouted 152 nearby
nets as well, 180 in all. Scan chain 10 now has 426 flops and chain 12 has
425, and a chain load takes 426 shift cycles. 1,471 spares remain, with
71 ``sg13g2_and2_1``, 73 ``sg13g2_mux2_1``, 73 ``sg13g2_nor2_1``, 147
inverters, 146 flops and 147 diodes among them, and the spare table of
release 1.3's hand-off will give each spare's use.

On metal-2 the worst setup slack at the slow corner is +0.229 ns in func and
bist, against +0.233 ns on release 1.2, and the worst hold slack +0.074 ns at
the fast corner. ``clk_core`` has 2.776 ns of insertion and 0.435 ns of skew at
the slow corner. The release build of release 1.3 (run release13-1) signs
off, but its hand-off views have not been collected, so the notes give
release 1.2's views.

Hand-off folder
---------------

``make handoff`` collects the views, the pin order file, the pin table, both
IR reports, the Liberty revision report, the comparison of the abstract with
the GDS (``make check-lef-gds``) and the spare table into ``build/handoff``
(``HANDOFF_DIR``), with a manifest that gives each file's contents, corner or
mode, commit, run and size. The
target needs the final database and both IR reports, and it runs the IR
checks again when a report is missing or older than the database. It never
lays the block out again. Before it copies anything it checks the views:
the netlist holds no fill or decap cell, each Liberty file holds one library
at its own corner with every clock-to-output arc faster at the fast corner,
each SDC reads alone in OpenSTA on the netlist and the slow SPEF without a
message, and every view is newer than the database. Each corner SPEF must
carry its factor, so the total capacitance of the largest net must be 1.12 or
0.88 times that in the nominal file, within 0.1%. The target also runs the
Liberty revision comparison, which takes about five minutes in four
single-thread sessions. For the clean build it is run as
``make handoff HANDOFF_RUN=<run> HANDOFF_COMMIT=<commit>``. Release 1.2's
folder was collected from run clean-8 with ``HANDOFF_RUN=clean-8`` and
``HANDOFF_COMMIT=9d3ab0d``, and it holds 19 files.

What was not checked
--------------------

* Density is not judged for a block. Sign-off's DRC of run clean-8 ran without
  the density rules and took the macros as the kit's black boxes.
* The drop in the chip grid up to the taps, dynamic drop and current density
  were not analysed. The IR figures are static at the typical corner.
* The abstract LEF is compared with the GDS on the block's own top-cell
  shapes only. The LEF's one TopMetal2 obstruction covers the 32 supply pin
  straps on that layer, and whether the chip router reaches those pins through
  it was not tried.
* The SPEF files are the flow's extraction at nominal and scaled capacitance,
  and sign-off extracted its own at each corner for its timing checks.
* The Liberty revisions were compared in func mode only.
* The shift and capture simulations of run clean-8 use simple cell models with
  0.1 ns from clock to output and no other delay. Timing of the scan modes is
  covered by sign-off's static timing in shift and capture at every corner.
* Antennas of the chip's wires to the block pins are left to the chip's own
  check.
