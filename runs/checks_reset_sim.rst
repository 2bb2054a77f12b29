Reset simulation from an unknown state
======================================

The reset check (``make reset-sim``) simulates the block RTL in four states with the project's SRAM
model and the testbench ``tests/reset_xcheck_tb.sv``. Every input starts unknown. Both resets are then
asserted for 30 core cycles and 7 register clock cycles, with the handshake controls idle and the data
inputs left unknown, and released on their own clocks. The testbench waits for the map clears, writes
CTRL.ENABLE through the register port, sends eight events and a window end, and runs 800 core cycles
after the release so that the drain starts and the histogram port is seen in use. From the fourth edge
of each clock under its reset on, it samples ``ev_ready``, ``hist_valid``, ``hist_last`` and
``scan_out`` at every core edge and ``reg_ack`` at every register clock edge. Only block ports are
looked at.

Result
------

The check fails on the current RTL. ``hist_last`` is unknown at 648 of 826 core samples, from the
first sample in reset (6.5 ns) until the first histogram word reaches the output register (653.5 ns).
Every other control output is known at every sample. The simulation took 0.1 s.

.. code-block:: text

   reset xcheck: 826 core and 162 register clock samples, 648 unknown, 178 histogram words seen
   ERROR: tests/reset_xcheck_tb.sv:123: reset xcheck: hist_last is x at 6500
   RESET_SIM FAIL simulator exit 1, 649 errors

Cause. ``hist_out`` takes ``hist_last`` straight from its head register, which has no reset, so the
port shows an unknown last flag while ``hist_valid`` is low. A receiver that looks at ``hist_last``
alone would see it. Resetting the flag bit of the head register, or gating ``hist_last`` with
``hist_valid``, removes it.

Runs
----

Both runs below used copies of the RTL outside the repository, and neither change is part of the
design.

=====================================================  =============  ===========================
RTL                                                    Unknown        Verdict
=====================================================  =============  ===========================
As committed                                           648            FAIL (``hist_last``)
``hist_last`` gated with ``hist_valid``                0              PASS
The same, with the reset of the acknowledge register   56             FAIL (``reg_ack``)
of ``reg_port`` removed
=====================================================  =============  ===========================

The last run shows that the check fails on a bad input: ``reg_ack is x at 48800`` and 55 more.

Not checked
-----------

Data outputs (``hist_data``, ``reg_rdata``) are not checked, since they may be unknown while their
valid or acknowledge is low. Partition outputs are seen only through the block ports. Shift mode and a
reset of one domain alone are not covered by this check.
