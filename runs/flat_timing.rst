Flat timing across the levels
=============================

Flat timing reads the routed netlists of the top and every partition instance, each with its own
extracted parasitics, under the top's constraints in each mode at SS and FF. On the layout with the
strong trunk cells it failed at SS in the func mode, inside the router, and the hist_ready input
had little in hand:

.. code-block:: text

   func SS setup wns -5.8 tns -60.6, hold wns 27.2 tns 0.0
     setup worst: -5.8 ps from u_router.decoded_time_q[0]$_DFFE_PP_/QN to u_router.fifo_q[3][0][32]$_DFFE_PP_/D
     hist_ready input setup: 1.0 ps from hist_ready to u_hist_out.store_q[2][1]$_DFFE_PP_/D

That path lies wholly in the top, and the top's own timing of that layout read the same -5.8 ps. The
top's later runs, with the trunk on M6 and M7 and buffers at the ports, closed it at the top level.
The check was run again on the two layouts of the DRC fixes at the SRAM pins, and both pass with no
change to the flow or the RTL:

.. code-block:: text

   func SS setup wns 19.4 tns 0.0, hold wns 28.5 tns 0.0
     setup worst: 19.4 ps from u_router.last_time_q[77]$_DFFE_PP_/QN to u_router.fifo_q[3][15][12]$_DFFE_PP_/D
     hist_ready input setup: 57.4 ps from hist_ready to u_hist_out.store_count_q[0]$_DFF_P_/D

==============================  ===========  ===========  ===========  ==========  ==============
Layout                          func SS      func FF      shift SS     shift FF    hist_ready
                                setup        hold         setup        hold        setup (SS)
==============================  ===========  ===========  ===========  ==========  ==============
strong trunk cells              -5.8         +10.3        +4676.1      +10.3       +1.0
SRAM left empty in the GDS      +19.4        +8.7         +4442.1      +8.7        +57.4
short via stacks in the top     +27.5        +9.4         +4296.8      +9.4        +45.3
grid
==============================  ===========  ===========  ===========  ==========  ==============

Hold at SS was +28.5 and +28.8 ps, and setup at FF over +259 ps, on both new layouts. Every driver
with a load carried parasitics (90 unannotated drivers, none of them with loads). On the last layout
the worst setup path is the ev_ready output (u_core_reset.synced to ev_ready). The router still
sets the worst path inside the top on the first of them, with 19.4 ps in hand, so a change of the
router's placement is the first thing to look at if it returns. Paths through the SRAMs rest on
their typical-only view with a 10% derate and are estimates.
