Capture mode and the test mode budgets
======================================

Release 1.1 constrained two modes, func and shift. A scan test also captures, with ``test_mode`` at
1 and ``scan_en`` at 0, and that mode had never been timed. Every level now has a third set of
constraints, ``constraints/<level>.capture.sdc``, and a third sign-off mode named ``capture``.

Constraints
-----------

Capture runs every clock at the scan clock's 10 ns, with the uncertainties and derates of the other
modes. ``scan_en`` at 0 sends each scan flop its functional input and lets each clock gate follow its
enable, and ``test_mode`` at 1 keeps the reset synchronizers bypassed, so the tester drives the reset
of every register from the pins, as in shift.

At the top, ``clk`` and ``reg_clk`` stay asynchronous to each other. The specification names no phase
relation between them in any mode, the tester pulses each from its own pin, and every functional path
between them passes a ``sync_2ff`` or carries data that the register port handshake holds. The
capture constraints therefore keep the shift mode's exceptions: ``rst_n`` and ``reg_rst_n`` bounded
by one period of 10 ns with no hold check, and both crossings bounded by 10 ns with no hold check.
The top's reset crossing entries check the synchronizer structure, which the bypass removes in
capture, so capture has a crossing entry of its own (scheme ``other``) for the two reset pins. The
partitions need no exception, since each has one clock and registers its ``rst_n``.

The port budgets at the top are those of shift (4 ns on ``clk``, 5 ns for the register port). The
partition budgets were first those of shift, 4 ns for setup and the functional hold budgets, and
were then derived for both test modes from flat timing of this layout (run record *Port rebudget*,
section "Shift and capture budgets").

Runs
----

Every run timed the release 1.1 layout of commit c7ed73c, which stands in ``build/flow``. The
partitions ran first, one level at a time, each with 4 threads::

    signoff run signoff/ofe_lane.toml --only timing -j 4 --out build/cap_ofe_lane
    signoff run signoff/ofe_hist.toml --only timing -j 4 --out build/cap_ofe_hist
    signoff run signoff/cartmel_ofe.toml --only timing,crossings -j 4 --out build/cap_cartmel_ofe
    make flat-timing

The first two ran on commit cd7f2e2, with the shift budgets in capture, and the top on commit
dcbeb3a. After the rebudget (commit dcbeb3a) both partitions ran again in every mode::

    signoff run signoff/ofe_lane.toml --only timing,crossings -j 4 --out build/cap4_ofe_lane
    signoff run signoff/ofe_hist.toml --only timing,crossings -j 4 --out build/cap4_ofe_hist

The top was not run again. Its constraints, configuration and partition views are the same in both
commits, and the partition budgets do not reach it. A first start of the top's run stopped after two
minutes with no report and no error in its logs, and was started again.

Results
-------

Every check of the timing group passed at every level in every mode, and so did the crossings
check of each level that ran it. The worst slack of each mode, from the figures of report.json, in
ps (worst of the corners, setup at SS and hold at SS or FF):

===========  =================  ==================  ====================  ===============
Level        func setup / hold  shift setup / hold  capture setup / hold  Run
===========  =================  ==================  ====================  ===============
ofe_lane     +33.6 / +8.9       +5,768.8 / +8.9     +5,768.8 / +8.9       cap_ofe_lane
ofe_lane     +33.6 / +8.9       +5,774.7 / +8.9     +5,774.7 / +8.9       cap4_ofe_lane
ofe_hist     +38.0 / +10.6      +5,582.3 / +10.6    +5,582.3 / +10.6      cap_ofe_hist
ofe_hist     +38.0 / +10.6      +5,582.3 / +10.6    +5,582.3 / +10.6      cap4_ofe_hist
cartmel_ofe  +36.1 / +9.0       +4,663.3 / +9.0     +4,663.3 / +9.0       cap_cartmel_ofe
===========  =================  ==================  ====================  ===============

Some lines of the reports, capture mode::

    cap_cartmel_ofe  removal/capture/SS: 0.069849 ns (at least 0), u_core_reset.synced$_DFF_PN0_/QN to core_rst_n$_DFF_PP0_/RESETN
    cap_cartmel_ofe  hold/capture/FF: 0.009037 ns (at least 0), reg_wdata[1] to u_reg_port.wdata_q[1]$_DFFE_PP_/D
    cap_cartmel_ofe  setup/capture/SS: 4.8397 ns (at least 0), reg_wdata[8] to u_reg_port.wdata_q[8]$_DFFE_PP_/D
    cap_cartmel_ofe  crossings/capture: every path between clocks is timed or bounded
    cap_cartmel_ofe  unlisted/capture: 0 crossings with no [[crossing]] entry
    cap4_ofe_lane    hold/capture/SS: 0.012061 ns (at least 0), in_data[30] to in_data_q[30]$_DFF_P_/D
    cap4_ofe_lane    hold/capture/FF: 0.008867 ns (at least 0), u_map.prep[61]$_DFF_P_/QN to u_map.current[64]$_DFFE_PP_/SI
    cap4_ofe_lane    setup/capture/SS: 5.8035 ns (at least 0), scan_in[0] to u_votes.results[0][9]$_DFFE_PP_/SI
    cap4_ofe_hist    hold/capture/SS: 0.030585 ns (at least 0), u_bank3.init_busy_q$_DFFE_PP_/QN to u_bank1.c_valid_q$_DFF_P_/SI
    cap4_ofe_hist    hold/capture/FF: 0.010558 ns (at least 0), u_bank1.c_from_d_q$_DFF_P_/QN to u_bank1.e_data_q[91]$_DFF_P_/SI

Flat timing (``make flat-timing``) passed in all three modes: capture reads setup +4,650.8 ps at SS
and hold +9.2 ps at FF, the same as shift, against +5.6 ps and +9.2 ps in func.

Capture found no hold miss, and no change of the layout flow is needed for it. Its hold figures equal
those of the other modes at every level, for two reasons. The kit's scan flop (``SDFHx1``) carries,
beside the checks that depend on ``SE``, one setup and one hold check on each of ``D`` and ``SI`` with
no condition, so the timer checks both inputs in every mode and case analysis on ``scan_en`` removes
no hold path. And the layout flow repairs hold under its own
constraints with ``scan_en`` and ``test_mode`` free, so the paths of the reset bypass and of both
scan enable values were repaired already. The only paths that capture adds, from the reset pins
through the bypass, are bounded by the reset exceptions and have no hold check.

The rebudget moved the lane's worst hold at SS in the test modes from +13.1 to +12.1 ps, at a port
(``in_data[30]``), close to the +12.4 ps that the rebudget reckoned the partition would keep there.
The histogram's worst hold at SS rose from +22.9 to +30.6 ps, because its port paths are no longer
the worst. Worst setup in the test modes now lies on the scan ports, which keep 4 ns.

Not run
-------

* No whole sign-off ran. The next one will fail its record check until a run with ``--record``
  writes the new figures: a third mode raises ``timed_endpoints`` by half (34,524 against 23,016 in
  the lane, 40,656 against 27,104 in the histogram, 26,693 against 17,796 at the top), ``exceptions``
  from 4 to 6 and from 20 to 30, and ``excepted_endpoints`` at the top from 536 to 802.
* The crossings check ran at the top in the first run only, and at the partitions after the
  rebudget. The reset entry of scheme ``other`` is taken on its reason and not verified.
* No capture pattern was simulated, on the RTL or on a netlist, and no test patterns were generated.
  ``make scan-sim`` covers shift only.
* The block's timing views (``make block-views``) and the hand-off (``make handoff``) were not
  rebuilt, so the hand-off's capture constraints and test mode port slack tables are untried.
* The top times the partitions by their Liberty views in every mode. Flat timing is the check of the
  partition pins in capture, and its figures above are from this layout.
* Paths through the SRAMs rest on their typical-only view and are estimates.

The top was laid out again after these runs (run record *Both sides of the port budgets*), and the
partitions' shift and capture budgets were derived once more from that layout (run record *Port
rebudget*). The release run of 1.2 signed off all three modes at every level on it (run record
*Release 1.2*): setup +33.6, +38.0 and +14.8 ps and hold +8.9, +10.6 and +9.3 ps (lane, histogram,
top), the worst over the modes.

