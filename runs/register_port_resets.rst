Register port resets, counters and a look-back assertion
========================================================

Four faults of the RTL that releases 1.2 and 1.3 ship, mended in one change (commits 5c6d158 and
f5d203e) and laid out as a new run of the top. Each has a test that fails on the RTL before the
mend (commit 079ff43, release 1.3's RTL with POLARITY in the source) and passes after it.

Core reset at the register port's sampling edge
-----------------------------------------------

``core_ready`` in ``reg_port`` came from ``u_core_sync``, which the core reset clears at once, and fed
the next state of ``state_q``, ``req_q``, ``ack_q`` and ``rdata_q``, which only the port's own reset
resets. A core reset near a ``reg_clk`` edge could therefore split those flops. The new unit test
(``make reg-port-bench``, run ``split``) finds, for the RTL under test, every ``reg_clk`` flop that
takes a different value with ``rst_n`` falling 1 ps before and 1 ps after each edge of a CTRL write
and of a POLARITY read, and applies every combination of old and new values. On the old RTL::

    register port split: CTRL write of ENABLE = 1, request edge 2: 2 flops split: u_reg_port.req_q u_reg_port.state_q[0]
    check once failed ... request edge 2, old values in: u_reg_port.state_q[0], the core never served the access
    check next_access failed ...: the next ID read not acknowledged within 16 reg_clk cycles
    register port split: POLARITY read, acknowledge edge 5: 64 combinations, 48 failed

The handshake now sees the core only through ``u_core_up_sync``, which only the port's reset clears,
so every handshake flop takes a core reset at the same edge; ``u_core_sync`` only gates ``reg_ack``.
An acknowledge taken while that copy still lags a reset counts only if it stays high for the two
edges after it (``ack_age_q``), and otherwise the access is served again. So that the core does not
serve a request twice across a reset, it serves none after a reset until the port's view has fallen
(``u_seen_sync``, ``armed_q``).

A first form of the mend fed the handshake's copy from ``core_alive``, which stays low for only about
seven ``clk`` cycles after a short core reset. With ``reg_clk`` slower than that, the port could miss
the reset, and the core then waited for it forever. The run ``core_resets:slow`` (``reg_clk`` at
50 MHz, resets between two of its edges, then a new read) hung on that form::

    check ack_timeout failed at 10240.2 ns, reg_clk cycle 512: reg_ack not 1 within 400 reg_clk cycles

The core now drives the handshake's copy from a level of its own (``u_serving``), which clears at
once on a core reset and rises again only after the port's view has fallen. ``core_alive`` keeps its
timing, so ``reg_ack`` still rises two ``reg_clk`` edges after it, as the block testbench checks. On
the final RTL only ``u_reg_port.u_core_up_sync.meta`` splits, at every edge, and every combination
recovers.

An access at power-up
---------------------

``req_q`` and the access registers were reset through ``reset_n_q``, a plain flop, so until the second
``reg_clk`` edge after ``reg_rst_n`` they held their power-up values, which ``u_req_sync`` passed into
the core as soon as the core left reset. ``reset_n_q`` is now a reset stage that the port's
synchronized reset clears at once, and the request to the core is ``req_q && reset_n_q``. The runs
``bring_up`` of ``make reg-port-bench`` start with both clocks stopped, bring the core up 770 ns
before ``reg_clk`` starts, and release ``reg_rst_n`` 10 ns after it (``late_port``) or before its first
rising edge (``early_port``), from an unknown state and from eight drawn ones. ``make reset-sim`` runs
the same two orders beside its own. On the old RTL::

    check access_at_power_up failed at 13.0 ns: the core's access strobe is x and its acknowledge 0 with reg_req low since power-up   (seed 0)
    check access_at_power_up failed at 16.0 ns: the core's access strobe is 1 ...   (seed 3)
    RESET_SIM FAIL order late_port, simulator exit 1, 782 errors; order early_port, simulator exit 1, 782 errors

In four states the simulator takes an unknown condition as false, so the unknown strobe reached no
register and ``reg_rdata``, ``ev_ready``, ``hist_valid`` and ``hist_last`` stayed known. The four-state
check therefore also judges the register file's access strobe itself.

Counters behind the port
------------------------

``ev_router`` counted a word when it was dispatched to the lane queues, so the two skid entries and the
decode register could hold taken words uncounted for as long as ``hist_ready`` held the lanes full. It
now counts each word in the cycle after the port takes it, from the skid entry just written, with
the polarity filter applied as before. The runs ``stalls`` of ``make counter-bench`` read the counters
with the lanes full behind ``hist_ready`` and at random times in mixed traffic; the run ``held`` of
``make router-bench`` withholds every lane credit, and every router run bounds the count's lag at two
edges. On the old RTL::

    check DROPPED read with reserved words of kind 3 failed in cycle 9275: ... DROPPED reads 57, but 58 words were taken before reg_req rose
    check WINDOWS read in mixed traffic failed in cycle 40470: ... WINDOWS reads 17, but 18 words were taken
    check held counts failed in cycle 697: ... 23 events, 23 dropped, 0 windows counted, the words taken give 25, 24, 0

Vote latency assertion after a short reset
------------------------------------------

At the first edge with ``rst_n_q`` high again, ``disable iff`` no longer held, and the look-back of
``HIST_VOTE_WRITE_CYCLES - PORT_CYCLES`` edges reached the first edge of the reset, whose samples
show the state from before it. The checks now wait for ``edges_out_of_reset`` to cover their
look-back; the port check, which looks back one edge, had the same fault at the partition's own
level. The runs ``short_resets`` of ``make hist-vote-bench`` give 60 pulses of ``rst_n`` at the block's
pin, 10 to 980 ps wide at random phases, with voting traffic in all four lanes. On the old RTL the
assertion fired after 34, 32 and 29 pulses on seeds 1 to 3, also after some pulses that span a rising
edge. The other assertions of the RTL look back one cycle or keep their own history, which the same
reset clears. The histogram's synthesized netlist is byte-equal to release 1.2's.

Layout of the top
-----------------

The partitions' netlists are unchanged, and their databases are byte-equal to release 1.2's. The top
was laid out anew, and two flow changes followed from it. The post-route repair failed the top on
0.1 ps of extraction noise with no cell changed, and now allows 0.5 ps (commit e35b466). The placed
repair had turned the only buffer on ``rst_n`` into an inverter pair, which sign-off's port buffer
check failed; the stage now puts back a held buffer on such a port (commit a3e8aab).

=============================  =======================  ====================
Figure                         Release 1.3 (ECO'd top)  This layout
=============================  =======================  ====================
Top's setup slack (sign-off)   +17.7 ps                 +20.6 ps
Top's hold slack (sign-off)    +8.7 ps                  +10.4 ps
Flat setup, func SS            +4.7 ps                  +10.4 ps
Flat hold, func FF             +9.8 ps                  +9.8 ps
Budget checks over             7 (func)                 9 func, 26 shift and capture
Scan chain 6 / chain 7         4,085 / 62 flops         4,087 / 63 flops
=============================  =======================  ====================

The budget misses are listed in ``signoff/pending``. A flow margin of 25 ps on ``hist_ready``, tried to
bring the top's own reading of that input to flat timing's, drove the repair to -91.9 ps at global
route and was not kept. In the shift and capture modes the budgets that the test-mode rebudget
fitted to release 1.2's layout are tighter than the functional ones for the same paths, and the top's
budget views carry only the functional ones.

Open: mutant 9 of the top's draw (``u_core_up_sync.meta`` without its reset) survives. By reasoning it
changes nothing that the ports show, since the port's reset stage holds the handshake for a further
edge after the port reset, by which time both stages hold the serving level; no proof was run.
