Layout checks beside sign-off
=============================

These checks cover the targets of the specification that sign-off does not measure across levels:
SLVT share, clock insertion and skew across levels, flat timing with the parasitics of every level, the
IR drop split and the channel width. ``make own-checks`` runs them with ``make reset-sim``. Each prints
its progress and ends with ``NAME PASS`` or ``NAME FAIL`` and a reason. The figures below come from
one ``make own-checks`` run on the layouts in the build folder at that time: the lane and the
histogram at ``8_final`` and the top at ``8_final``.

Results
-------

==============  ======================================================  ==============  =======
Check           Figure                                                  Limit           Verdict
==============  ======================================================  ==============  =======
slvt-share      lane 11.2%, histogram 3.7%, top 1.5%, block 8.7%         32%             PASS
clock-report    insertion at SS 404.0 ps (``u_lane0``), FF 243.8 ps      595 ps          PASS
clock-report    top part at SS 209.3 ps, partition part 236.2 ps        300 ps, 250 ps  PASS
clock-report    link skew at SS 45.3 ps, at FF 46.9 ps (``u_hist``)      100 ps          PASS
clock-report    block port registers, spread 48.8 ps SS, 50.3 ps FF     100 ps          PASS
flat-timing     func SS setup -5.8 ps (TNS -60.6 ps), hold +27.2 ps     0               FAIL
flat-timing     func FF setup +254.6 ps, hold +10.3 ps                  0               PASS
flat-timing     shift SS and FF setup over +4.6 ns, hold +10.3 ps       0               PASS
ir-split        no IR figure in any level's sign-off report             2% + 1%         FAIL
==============  ======================================================  ==============  =======

Flat timing misses at SS in the top's own logic, from ``u_router.decoded_time_q[0]`` to
``u_router.fifo_q[3][0][32]``, and gives the same -5.8 ps and -60.6 ps as the top's routed timing
report, so the partitions and their parasitics add no miss of their own. The paths that the design
review asked for all close.

.. code-block:: text

   hist_* outputs setup: 128.0 ps from u_core_reset.synced$_DFF_PN0_/QN to hist_valid
   hist_ready input setup: 1.0 ps from hist_ready to u_hist_out.store_q[2][1]$_DFFE_PP_/D
   cfg_* into u_lane3 setup: 504.6 ps from g_event_link[3].cfg_q[96]$_DFF_P_/QN to u_lane3/outlier_step[9]$_DFF_P_/D
   u_hist idle setup: 484.4 ps from u_hist/idle_q$_DFF_P_/QN to hist_idle_q[0]$_SDFF_PP0_/D

The ``hist_ready`` input has 1.0 ps to spare at SS. The per-port slack of every partition pin, the
rebudget's input, is written to ``build/checks/flat/port_slack_func.tsv`` and ``port_slack_shift.tsv``
(one row per pin and corner). The tightest at SS is ``u_lane0/vote_data[13]`` at +120.8 ps, and at FF
for hold ``u_lane3/vote_valid`` at +46.4 ps.

An earlier run, with the top at ``7_route`` and its parasitics extracted by the clock check itself,
put ``u_lane3``'s clock pin at 306.0 ps at SS, over the top's 300 ps share, and failed. The top was
rebuilt between the two runs, so the two figures are of different layouts.

How the checks count
--------------------

The SLVT share counts cells whose master ends in ``_SL`` over all standard cells. Fill, decap and tap
cells are left out, and so are SRAMs and partitions. The lane counts four times in the block figure.
Each level's ``6_final.def`` is read, else its ``4_place.def``.

The clock check times each partition alone with its own constraints and extracted parasitics, and
records the clock arrival at every register and SRAM. The top run adds the arrival at each partition's
clock pin. Insertion uses the late arrival and skew the mean of early and late. Top registers are held
to the 595 ps limit alone, because the top's tree balances them against the partitions' registers.

Flat timing reads a netlist and a SPEF that it writes from each level's routed database with the kit's
extraction rules, reads each partition's SPEF by instance path, and applies the top's constraints in
each mode at SS and FF. Every driver with a load must carry parasitics (126 unused adder carry outputs
have none). The SRAMs get the 10% derate of their typical-only view in the script, because the top's
constraints see the partitions as library cells and cannot name them. A level that is only placed is
timed with estimated parasitics, labelled as not the real check, and fails.

The IR split reads ``ir_drop_pct`` from each level's sign-off report and holds the top to 2%, each
partition to 1% and their sum to 3% a rail. The drop by net is read from the report's ``ir`` items,
a format not yet seen in a real report, and the worst figure stands in where it is missing.

Bad inputs
----------

Each check was seen to fail on an input made for it outside the repository.

============  ========================================================  ===============================================
Check         Bad input                                                 What it printed
============  ========================================================  ===============================================
slvt-share    lane DEF with RVT logic renamed SLVT, histogram DEF cut   ``ofe_lane 57.9% over 32%``, ``declares 83122
                                                                        components, 34811 were read``
clock-report  lane latencies raised by 400 ps at the timestamp map      ``u_lane0 insertion 902.9 ps over 595``
clock-report  histogram with no clock tree database                     ``CLOCK_REPORT FAIL no tree at ofe_hist``
flat-timing   histogram only placed                                     ``not the real check: ofe_hist not routed``
flat-timing   top constraints at a 700 ps clock                         ``func SS setup wns -285.7 ps``
ir-split      no reports, then a lane at 1.5% and a truncated report    ``ofe_lane 1.50% over its share of 1.0%``
floorplan     histogram moved 15 um east                                ``channel u_lane3 to u_hist is 20.38 um``
============  ========================================================  ===============================================

Not checked
-----------

The IR split has not run on a real report, since no level has an IR figure yet. Neither the clock check nor
flat timing reads the TT corner. Flat timing does not check that the top was placed with the partitions' current
views, so a partition rebuilt after the top is timed with the top's wiring to its old pins.
