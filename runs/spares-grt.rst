Spare cells at global route (spares-grt)
========================================

Purpose
-------

The spare plan (specification, section Spare cells) adds 74 fixed groups to the placement and
hangs 148 spare flops on the group trees. These runs judge it at the clock tree and at global
route against clean-4, from clean-4's synthesis and floorplan, at eight threads.

- dev6: the first plan (18 cells a group, no diodes), each spare flop on the group of its
  nearest chained register.
- dev7: the committed plan (20 cells a group with two diodes), both flops of a group on the
  clock that most of the 16 nearest chained registers use. Its flow is the one that the release
  build repeats.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-4
     - dev6
     - dev7
   * - placement, detailed placement displacement (total, max)
     - 220,517 um, 72.5 um
     - not read
     - 226,047 um, 72.5 um
   * - tree report, ``clk_core`` insertion and skew
     - 2.738 ns, 0.337 ns
     - 2.797 ns, 0.351 ns
     - 2.840 ns, 0.399 ns
   * - global route, first session, WNS after repair
     - -0.618 ns
     - -0.450 ns
     - -0.942 ns
   * - global route, final session, WNS and TNS
     - -0.194 ns, -0.194 ns
     - -1.059 ns, -4.724 ns
     - -1.007 ns, -1.389 ns
   * - global route overflow, antenna faults
     - 0, 0
     - 0, 0
     - 0, 0
   * - spare groups split over two clocks
     - \-
     - 8
     - 0

The spares cost the tree 0.06 to 0.10 ns of insertion and up to 0.06 ns of skew, within the
tree stage's limits. In dev7 the latest groups are G4 (2.826 ns) and the core side of G5
(2.840 ns), which took most of the west column's spare flops (30 and 38 of 148).

The worst path at global route is the readback select in every run, clean-4's included::

    Startpoint: u_sequencer.rb_lane_q[1]$_DFFE_PN0P_
    Endpoint: u_sequencer.rb_data[13]$_DFFE_PN0P_
      2.17    6.65 ^ _100706_/Y (sg13g2_o21ai_1)        (dev6, at 1282, 567 um)
      2.12    8.77 ^ wire14169/X (sg13g2_buf_8)          (in the channel at 1026, 737 um)
             -1.06   slack (VIOLATED)

The select fans out from the west column to the readback multiplexer of all four lanes, across
the middle macro rows, and the repair at global route leaves single-strength gates driving the
wire to a repair buffer in the channel. Clean-4 had the same structure (a 2.50 ns
``sg13g2_o21ai_1``) and read -0.194 ns. The spares do not sit on this path. They move the
placement by about as much as any other change to its inputs, and this path is the one that
such changes move the most. The second path in dev7 (``gen_lane[0].u_lane.cmd[22]`` to
``acc_q[31]``, -0.38 ns) is of the kind that the ECO rounds mend.

In the RTL, ``rb_lane_q`` loads only when a readback starts and ``rb_data`` loads only four
core cycles later, so the select path is a four-cycle path that the constraints time as a
single cycle.

Sign-off's logic checks with spares
-----------------------------------

To see early how sign-off reads spares, the plan's cells were added to clean-4's final
database in a scratch copy (spare flops on the nearest register's leaf net, placement overlaps
not mended) and ``signoff run --only equiv,rtl,structure,crossings,electrical`` was run on it
with its own output folder. Structure, equiv, rtl and crossings passed with no entry for the
spares.
Electrical failed on fanout (leaf buffers with 11 to 13 loads, and ``test_se`` driving the 148
spare flops directly), which that scratch copy made by hanging the flops on built nets. The
flow builds the tree with them and buffers ``test_se`` in the placement stage, so this does
not apply to a build.

Readback select over four periods (dev8)
----------------------------------------

dev8 takes dev7's placement with the spares (``3_place_gp.odb``) and the constraints with the
four-period readback select (specification, section Clocks and modes; ``make prove-readback``),
at six threads, through global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - dev7
     - dev8
   * - global route, first session, WNS after repair
     - -0.942 ns
     - +0.099 ns
   * - global route, final session, WNS and TNS
     - -1.007 ns, -1.389 ns
     - -1.962 ns, -11.926 ns
   * - worst path, final session
     - ``rb_lane_q[1]`` to ``rb_data[13]``
     - ``gen_lane[1]`` coefficient bank ``rd_data_q[10]`` to ``rb_data[10]``
   * - next paths, final session
     - lane 0 ``cmd[22]`` to ``acc_q[31]``, -0.38 ns
     - lane 0 ``cmd[25]`` to ``acc_q[31]``, -1.33 ns; ``acc_q[31]`` to ``acc_q[47]``, -0.93 ns

The exception takes the select off the critical list, and the first session then closes. The
final session, which takes the rebuffer chains out and routes and repairs again, ends 2 ns short
on the readback data path, which crosses the same rows, and on lane 0's accumulator. The final
session's result swings by more than a nanosecond between runs whose inputs differ only a
little (clean-4 -0.194 ns, dev6 -1.059, dev7 -1.007, dev8 -1.962), so global route no longer
predicts the routed result well on this block. Clean-4 went from -0.194 ns here to +0.068 ns at
sign-off through the ECO rounds and the sizing stage on the extraction.

Decision
--------

Two release candidates were started, each one ``make signoff`` from a clean checkout into an
empty build folder at eight threads: clean-5 on 8a733b1, which repeats dev7 and reads -1.007 ns
at global route, and clean-6 on 2cbcaf4 with the four-period readback select, started after
dev8's first session. Both repeat their trials exactly up to global route (clean-6 equals dev8
at eight threads as at six).

After detailed routing, on the extraction at the start of the first ECO round:

.. list-table::
   :header-rows: 1

   * - Build
     - WNS, TNS
     - Worst endpoint
   * - clean-4 (no spares)
     - -0.528 ns, -2.814 ns
     - ``u_sequencer.rb_data``
   * - clean-5 (spares)
     - -0.468 ns, -2.153 ns
     - ``gen_lane[0].u_lane.acc_q[31]``
   * - clean-6 (spares, four-period select)
     - -2.499 ns, -19.832 ns
     - ``u_sequencer.rb_data[10]`` from lane 1's coefficient bank ``rd_data_q[10]``

With the select relaxed, the repairs before routing no longer strengthened the readback
multiplexers that the select and the data share, and the data path, which really has one
period, was left 2.5 ns short. The ECO rounds recovered about 0.6 ns on clean-4, so clean-6 was
stopped in its first ECO round. The exception and its proof were taken out again (c9e552f), and
clean-5 goes on as the release candidate. Global route read clean-5 1.0 ns worse than clean-4,
but the extraction after routing reads it 0.06 ns better.
