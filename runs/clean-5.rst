Release 1.2 candidates (clean-5, clean-6)
=========================================

Purpose
-------

Release 1.2 needs one ``make signoff`` on its commit, from a clean checkout into an empty
build folder at the Makefile's eight threads. Two candidates were started on the same machine,
each in its own clone and build folder:

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Started
     - Ended
   * - clean-5
     - 8a733b1 (spares, hand-off items)
     - 09:30
     - stopped at 13:02, in the first ECO round
   * - clean-6
     - 2cbcaf4 (the same, and the four-period readback select)
     - 10:12
     - stopped at 12:17, at the start of the first ECO round

Both ran side by side with each other, with the trials of run record spares-grt and with CI
trials, so their stage times are longer than clean-4's and are not comparable with it.

clean-5
-------

The flow up to detailed routing repeats dev7 (run record spares-grt) exactly: the tree at 2.840
ns of insertion and 0.399 ns of skew, global route with no overflow at -1.007 ns, and detailed
routing with no router markers (54 minutes). On the extraction at the start of the first ECO
round setup read -0.468 ns (TNS -2.153 ns, worst at ``gen_lane[0].u_lane.acc_q[31]``), better
than clean-4's -0.528 ns at the same point.

The first ECO round then did not route clean. Its detailed route ended at 28 shorts after 60
iterations, all on one net against the supply straps::

    violation type: Short
        srcs: net:_047123_ net:VDD
        bbox = (1172.5000, 764.9600) - (1172.7000, 766.9600) on Layer Metal5
    (14 against VDD and 14 against VSS, over the coefficient banks of lanes 1 and 2)

``_047123_`` is the readback select after its ``sg13g2_inv_16`` (``_098292_``), which sits in
the channel crossing between the rows of lanes 1 and 2 at (1023, 748) um and drives the buffers
of band A's readback multiplexers at y = 563 to 567 um and one beside itself. The round had
resized those buffers, so the net was routed again, and the router took it over the macros on
Metal5 against the preferred direction, across the 2 um straps. The antenna round's route
after it reached 56 markers. With three antenna rounds left and a round that fails on any
marker, the build was stopped.

clean-6
-------

clean-6 repeats dev8 up to global route (-1.962 ns). After detailed routing it read -2.499 ns
(TNS -19.832 ns) on the readback data path (``gen_lane[1]`` coefficient bank ``rd_data_q[10]``
to ``rb_data[10]``), and it was stopped there (run record spares-grt).

Retry of the nets with markers (dev9)
-------------------------------------

dev9 took clean-5's routed database and ran the first ECO round again with two changes to the
round's routing (kept in no commit): each detailed route was capped at 24 iterations, and each
net named in the router's markers was given a global route of its own (one pin taken off and put
back inside an incremental global route, its wire destroyed) and routed again, up to twice.

.. list-table::
   :header-rows: 1

   * - Route
     - Markers
     - Nets
   * - first detailed route, 24 iterations
     - 106
     - ``_047123_`` (94, against the Metal5 straps), ``net9284`` (12)
   * - first retry, after 23 iterations
     - 200
     - the same two
   * - clean-5's first detailed route, 60 iterations
     - 28
     - ``_047123_``

The fresh global route sent the net the same way, and the router did worse on it, so dev9 was
stopped and the change was not taken. The cause is that the round reroutes the select net
through the channel crossing between the rows of lanes 1 and 2, where the 159 clock nets with the
trunk's rule, which every round routes again whole, compete for the same tracks. Where the
routing stage's own route of that net was clean, the round could keep it.

What is open
------------

Release 1.2 was not reached in this session. The flow at 8a733b1 with the spares cannot finish
the first ECO round. The next attempts are to keep the routing stage's wires of nets that only
had a load resized, or to route the trunk-rule clock nets ahead of the touched signal nets, and
then one clean build of the commit that carries the fix.
