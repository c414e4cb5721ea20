Windflower-ANC integration notes
================================

``windflower_anc`` is integrated as one flat hard block with twelve SRAM
macros inside. Its die is 2,209.44 x 1,485.54 um, with the core 10.08 um in
from the die edge in x and 11.34 um in y. The outline is fixed with the RTL
(specification, section RTL freeze). Signals inside the block
use Metal1 to Metal5, and the supply grid uses Metal5, TopMetal1 and
TopMetal2. The block has one supply, ``VDD`` and ``VSS`` at
1.2 V, and the macros' ``VDDARRAY`` is joined to ``VDD`` inside.

Clocks
------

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
Every crossing between them is a handshake inside the block. The scan clocks are needed only in the scan modes, and the tester drives
each of them from its own pin.

Resets
------

``rst_core_n`` resets the ``clk_core`` side and ``hresetn`` the ``hclk``
side. Both can be asserted at any time, alone or together, and need no
running clock while they are low. The minimum low time is one period of the
reset's own clock (7.142 ns for ``rst_core_n`` and 20 ns for ``hresetn``), so
one chip-level reset pulse of 1 us serves both. ``rst_core_n`` can be
released at any time, because it is synchronized inside. ``hresetn`` must be
released in step with ``hclk`` by a fabric register, because the bus side
uses it directly, and it is timed like the other AHB-Lite inputs.

After ``rst_core_n`` is released the block clears its memories, which takes
262 ``clk_core`` cycles (about 1.9 us). Frames that start in that time are
bypass frames, so the speaker sample is the forward path plus the injected
noise. The specification (section Resets) gives what each reset does alone.

Pins
----

Every pin lies on the die edge. The pin order file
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

Supply taps
-----------

The chip grid must feed each rail at five fixed taps on TopMetal2. Each tap
lands on a strap of its own net, with the ``VSS`` strap of a pair 15 um above
the ``VDD`` strap (10 um straps with a 5 um gap). The table gives the tap
centres on the frozen outline in um from the die's south-west corner. The
flow writes them at each floorplan, and the sign-off configuration holds the
same values as its power sources.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Tap
     - ``VDD`` (x, y)
     - ``VSS`` (x, y)
   * - north, 1/6 of the width
     - 368.24, 1,449.19
     - 368.24, 1,464.19
   * - north, 1/2 of the width
     - 1,104.72, 1,449.19
     - 1,104.72, 1,464.19
   * - north, 5/6 of the width
     - 1,841.20, 1,449.19
     - 1,841.20, 1,464.19
   * - east, near 1/3 of the height
     - 2,194.36, 497.29
     - 2,194.36, 512.29
   * - east, near 2/3 of the height
     - 2,194.36, 973.24
     - 2,194.36, 988.24

The block's static IR limit (specification, section Power grid) covers the
drop inside the block only, from these taps. The drop in the chip grid up to
the taps comes on top, and the chip's share must be set with that in mind.
Sign-off measures the functional workload (its ``ir`` check) and
``make check-ir`` the shift workload, each from these taps.

Test modes and tester timing
----------------------------

The block has four modes, set by ``test_mode`` and ``test_se`` as given in
the specification (section Clocks and modes). In the functional and BIST
modes ``test_mode`` and ``test_se`` are held at 0. In shift mode both are 1
and ``rst_core_n`` and ``hresetn`` are held at 1. In capture mode
``test_mode`` is 1 and ``test_se``, ``rst_core_n`` and ``hresetn`` are driven
by the tester.

The tester runs 40 ns cycles. In shift mode group g's scan clock rises at
3g ns, so ``clk_scan5`` rises at 15 ns, and in capture mode every scan clock
that is pulsed rises at 0 ns. Every tester input, ``test_se``, ``test_si``
and in capture mode both resets among them, may change between 0 and 16 ns
after the rising edge of ``clk_scan5`` at its pin and must then hold until
its next rising edge. In shift mode that is 15 to 31 ns into the cycle, and
in capture mode 0 to 16 ns. The outputs are strobed from 16 ns before the
next rising edge of ``clk_scan0``, that is from 24 ns into the cycle, until
that edge. While ``test_mode`` is high the block ignores the sample inputs
(``smp_*_data`` and ``smp_*_valid``) and reads them as 0, so the tester may
drive them with any value. The capture rule and the order of the tester cycles are given in
the specification (section Capture rule).

The 16 chains hold 419 or 420 flops, so one load or unload takes 420 cycles
(16.8 us).

Memory BIST is run in the functional clocking, with ``test_mode`` at 0 and
``clk_core`` running. A rising edge on ``test_bist_start`` starts a run, and
the pin must stay high and low for at least 3 ``clk_core`` cycles each.
``test_bist_done`` rises 73 to 75 us later, and ``test_bist_fail`` is then
valid. Both are static levels for the tester.

Hand-off views
--------------

``make signoff`` builds the views from a clean checkout, in
``build/windflower_anc``. The timing models are written one corner a
session, because with both corners loaded the fast model takes the slow
corner's clock-to-output delays and hides hold misses at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - Use
     - File
   * - GDS
     - layout for the chip assembly
     - ``final.gds``, streamed by KLayout from ``final.def``
   * - LEF
     - abstract for chip floorplanning and routing
     - ``windflower_anc.lef``
   * - Liberty
     - timing model for chip timing
     - ``windflower_anc_slow.lib`` and ``windflower_anc_fast.lib``
   * - netlist
     - gate-level Verilog for chip simulation and timing
     - ``final.v`` (fill cells left out)
   * - SPEF
     - parasitics of the block's nets
     - ``final.spef``
   * - SDC
     - block constraints for chip timing
     - ``windflower_anc_func.sdc``, ``_bist``, ``_shift`` and ``_capture``,
       written by OpenSTA from the mode files in ``constraints/`` with the
       port budgets resolved against the built clock tree

The pin order file (``flow/windflower_anc/pin_order.cfg``) and both IR
reports, sign-off's ``ir`` folder for the functional workload and
``checks/ir_shift.txt`` for the shift workload, go to the chip with the
views.
