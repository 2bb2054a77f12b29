Release 1.3
===========

Release 1.3 adds the POLARITY register as a functional ECO on the top's routed release 1.2 database
(run record *Release 1.3 functional ECO*). Its commit is 5d84273; commit e35f69c renews one recorded
figure of the ECO's sign-off configuration, as described below.

What changed from release 1.2
-----------------------------

* **POLARITY.** The register at 0x07 and the filtering of events by polarity, in the specification,
  the interface specification, and the patches ``eco/rtl.patch``, ``eco/model.patch`` and
  ``eco/tb.patch``, which ``make eco-source`` applies to a copy in ``build/eco/source``.
* **The ECO stage.** ``eco.mk``, ``flow/functional_eco.tcl`` and ``scripts/eco_cones.py`` build
  stage ``10_polarity`` on the top's ``9_eco`` database; ``signoff/cartmel_ofe_eco.toml`` signs it
  off with a ``[frozen]`` table and goals on the frozen check's figures. The partitions and release
  1.2's top are rebuilt unchanged.
* **The block as it ships.** ``make eco-block`` writes the ECO'd top's views and scan chains and the
  folder ``build/block``, from which ``make signoff`` runs the scan simulation and the own checks and
  ``make handoff`` collects the hand-off. ``make eco-locked-bench`` runs the locked block testbench
  on the patched RTL and the ECO'd netlist.
* **Scan simulation of the final netlists** (review finding R5-3, run record *Scan shift on the final
  netlists*). Every chain of release 1.2's final netlists passed, so the finding has no failing chain
  of release 1.2 to record.

Release run
-----------

The run cloned main at commit 5d84273 into a new folder under ``/var/cache``, linked ``build/`` to a
new and empty folder, and ran with an empty ``HOME`` and ``THREADS=6``::

    make signoff SIGNOFF_FLAGS=--release

It took 87 minutes 41 s and ended with exit 2, because one check failed::

    SIGNOFF PASS ofe_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS ofe_hist: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS cartmel_ofe: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF FAIL cartmel_ofe_eco (not signed off): 30 passed; failed: record; not applicable: lock, antenna, rebuilt
    FAIL  record       20 of 21 items passed
            fail power_mw: 195.44, recorded as 63.255 (within 1.27)

The ECO's recorded figures came from its first whole run in the working build, where the partitions'
own reports were stale, so its power counted the top alone. ``--only power --record`` in the release
clone renewed the figure (commit e35f69c), and the ECO's configuration was run again there with the
release bars, on the same built layout, in 20 minutes 2 s::

    SIGNOFF PASS cartmel_ofe_eco: 31 passed; not applicable: lock, antenna, rebuilt

The mutant check of that run left one survivor of 30, mutant 5: ``request[...]`` stuck at 0 in the
winner index of bank 2 of the crossbar in ``vote_xbar.sv``, which the patch does not change. It is the
survivor 5 of release 1.1, caught by ``make hist-vote-bench`` and planted as a fault of release 1.2's
top; it is not planted again in the ECO's configuration.

After the sign-off, ``make handoff``, ``make views-vs-flat`` and ``make handoff-sdc-check`` passed
in the same clone in 6 minutes 34 s. The hand-off takes the top's GDS, netlist, parasitics, views
and scan chain file from the ECO (``MANIFEST.txt`` names ``eco-layout`` and ``eco-block`` for them).
``make views-vs-flat`` read at most 2.2 ps more slack through the views than flat timing
(``ev_data[63]`` hold at TT, tolerance 5 ps), and ``make handoff-sdc-check`` 27 level, mode and
corner sets with a worst difference of 0.000 ps.

The block's LEF is not byte-equal to release 1.2's. The abstract keeps the shapes within its edge
detail as they are drawn, so the new wire stub at ``ev_data[50]``, a wire at ``ev_data[63]`` that was
routed again, and changed wires near the north edge appear in it. Pin shapes, pin order and the
outline are unchanged, as the frozen check judged. ``frozen`` was judged and passed in both runs. The scan simulation
of every level, the block through the ECO'd top (chain 6 of 4,085 flops), ``make own-checks`` and
``make eco-locked-bench`` passed in the same run::

    scan shift: cartmel_ofe: PASS, 8 chains in 2 phase(s)
    OWN_CHECKS PASS
    ECO_LOCKED_BENCH PASS 24 runs, 2 listed misses

The clone lay outside the folder that holds the locked limits, so the sign-off command had no lock to
compare and gave ``lock`` as not applicable. ``signoff lock`` and ``--only lock`` of each of the four
configurations, on a clone of 5d84273 beside the locked files, passed (``LOCK PASS``; ``PASS lock``
3 of 3 items at each level and 2 of 2 for the ECO).

The faults checks caught 8 of 8 planted faults in the lane, 31 of 31 in the histogram, 26 of 26 at
release 1.2's top and 2 of 2 in the ECO (POLARITY ignored, and its bits swapped).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (e9903f1)
     - Release 1.3 (5d84273)
   * - Setup slack at sign-off, lane / histogram / top
     - +33.6 / +38.0 / +14.8 ps
     - +33.6 / +38.0 / +17.7 ps (ECO'd top)
   * - Hold slack at sign-off
     - +8.9 / +10.6 / +9.3 ps
     - +8.9 / +10.6 / +8.7 ps
   * - Flat timing, setup SS / hold FF
     - +1.7 / +9.8 ps
     - +4.7 / +9.8 ps
   * - Listed budget misses (``make budget-check``)
     - 7 histogram checks, 0.3 to 8.4 ps
     - the same 7, same figures
   * - Insertion delay, link skew (SS)
     - 448.2 ps, 57.0 ps
     - 448.3 ps, 57.0 ps
   * - Static IR drop, top / summed
     - 1.56 % / 1.99 %
     - 1.56 % / 1.99 %
   * - Throughput, seeds 2 to 9 (ECO's testbench)
     - 666.5 Mevents/s
     - 666.5 Mevents/s
   * - Synthesized cells of the top
     - 15,434
     - 15,280 (patched netlist)

The partitions are byte-equal to release 1.2: the final DEF and netlist of each give the SHA-256 that
the run record *Release 1.2* lists (lane ``1a8f73a1...`` / ``775a9c15...``, histogram ``abb48d85...`` /
``28744a1e...``), as do release 1.2's top (``c34e3cdd...`` / ``5c79604b...``). Their databases equal
those of a rebuild of the same commit in the working build (lane ``68e76813...``, histogram
``039fd0a8...``). Their GDS files differ from run to run only in the date records that the GDS
writer stamps; with those records zeroed, the SHA-256 of the lane's is ``3d6f7b84...`` and the
histogram's ``01ca8def...`` in both builds. That comparison was made with a short scratch script, not
kept in the project.

Continuous integration
----------------------

``sh .ci/run`` (``make ci``) passed from fresh clones with an empty ``HOME`` and an empty build
folder: of commit b2e33ec in 33 minutes 20 s, while the ECO's first whole sign-off and two other runs
shared the machine, and of commit 40b8cc5 in 20 minutes 19 s, beside the ECO's release sign-off for
its first 11 minutes. No run of ``make ci`` alone on the machine was made for release 1.3.
