Clock controller programming
============================

Each fast clock of Sonora-EMR (``clk_dsp``, ``clk_afe``) passes through a clock
controller before any buffer. With ``tst_mode`` at 1 the controller gives
its domain ``scan_clk`` while ``scan_en`` is 1, and after a trigger it passes
one or two full pulses of the functional clock for an at-speed capture. The
ring domain runs on ``scan_clk`` in test mode and captures on it.

======================================  ====================================================
Pin                                     During a test
======================================  ====================================================
``tst_mode``                            1 from entry to exit
``clk_dsp``, ``clk_afe``                running at 144 MHz and 48 MHz throughout
``scan_clk``                            25 MHz while shifting, otherwise stopped low
``scan_en``                             1 to shift, 0 to capture
``tst_trig_dsp``, ``tst_trig_afe``      low, except to start a capture in that domain
``rst_dsp_n``                           low at entry and exit, otherwise high (a low level
                                        in capture resets every domain)
``rst_afe_n``, ``rst_ring_n``           low at entry and exit, otherwise ignored
======================================  ====================================================

Entering and leaving test mode
------------------------------

``tst_mode`` at 0 holds the controller's pulse gate open, and ``tst_mode``
and ``scan_en`` at 1 open its scan gate. Nothing interlocks the two gates, and
``tst_mode`` is not synchronized to any clock. A change of ``tst_mode`` while ``scan_clk`` runs
merges scan and functional pulses, and a change near a functional clock edge
can shorten one pulse. ``ring_clk_mux`` is a plain multiplexer and can cut a
pulse too. We therefore change ``tst_mode`` only with the scan clock stopped
and every domain in reset, so that any short pulse reaches only flip-flops
that are held in reset.

1. Stop ``scan_clk`` low, set ``scan_en`` to 0 and keep both triggers low.
2. Pull ``rst_dsp_n``, ``rst_afe_n`` and ``rst_ring_n`` low, with ``clk_dsp``,
   ``clk_afe`` and ``clk_ring`` running, for at least the minimum lengths in
   the specification (section Resets).
3. Change ``tst_mode``.
4. Wait 100 ns, so that both pulse gates have taken the new enable, and
   release the resets. After entry only ``rst_dsp_n`` matters, and after exit
   all three domains start from their reset state.

The sequence is the same in both directions. After entry the controllers
are not armed, so the first step of a test is a shift.

Power-up in test mode. The controller flip-flops power up at random values,
and ``scan_en`` at 1 holds the test-mode reset off. A chip that comes up with
``tst_mode`` at 1 must therefore pulse ``rst_dsp_n`` low with ``scan_en`` at 0
before the first shift. Otherwise a random pulse count can pass functional
pulses into the chains while they shift.

Shift
-----

With ``scan_en`` at 1, ``scan_clk`` clocks all chained flip-flops. Chains 0 to
3 hold the lanes, 4 and 5 the rest of the dsp domain, 6 the afe domain and 7
the ring domain, with ``scan_in[i]`` and ``scan_out[i]`` at the ends of chain
``i``. Both ends and ``scan_en`` are timed at 16 ns against ``scan_clk``.

Each controller has a pulse-count flip-flop, ``u_occ_dsp.u_count_flop`` in a
dsp chain and ``u_occ_afe.u_count_flop`` in chain 6. The pattern loads it like
any other flip-flop: 0 gives one pulse and 1 gives two. Its position is in the
scan chain list.

Capture in a fast domain
------------------------

1. Stop ``scan_clk`` low after the last shift edge.
2. Drop ``scan_en`` to 0.
3. Wait 100 ns, so that the controller's ``scan_en`` synchronizer sees the 0.
4. Raise the trigger of the domain to be tested (``tst_trig_dsp`` or
   ``tst_trig_afe``) and keep the other trigger low.
5. Wait 250 ns. One or two full-width functional pulses reach the domain, as
   the count flip-flop says, and the other fast domain gets none.
6. Raise ``scan_en`` to 1 with ``scan_clk`` still low, wait one ``scan_clk``
   period (40 ns) and resume shifting. Lower the trigger at any time during this shift.

The controller takes one trigger edge per shift. The shift arms it, and the
first accepted edge disarms it, so a second rising edge in the same capture
window (a trigger that bounces, for example) adds no pulse. A trigger raised
after a reset and before any shift gives no pulse either.

The specification gives no wait times. We derived them from the controller's
structure (two-flip-flop synchronizers, an edge flip-flop, the pulse counter
and the latch-based gate), counted in cycles of the domain's clock, and added
margin. The controller check uses this sequence and these waits.

======================  ====================================  =======  =======  ============
Wait                    Cycles                                clk_dsp  clk_afe  Used
======================  ====================================  =======  =======  ============
``scan_en`` to trigger  3 (2 synchronizer stages, 1 for the   21 ns    63 ns    100 ns
                        sampling edge)
Trigger to ``scan_en``  7 (sampling 1, synchronizer 2,        49 ns    146 ns   250 ns
                        counter load 1, pulses up to 2,
                        gate closing 1)
======================  ====================================  =======  =======  ============

The first pulse comes three to four cycles after the trigger rises, on the
fourth rising edge of the functional clock after it (21 to 27 ns on
``clk_dsp`` and 66 to 80 ns on ``clk_afe`` in the controller check on the
placed netlist). The trigger is
asynchronous and needs no alignment. It must have been low for at least three
cycles before it rises, which the first wait covers if it was lowered during
the shift.

Capture in the ring domain
--------------------------

With ``scan_clk`` stopped low, drop ``scan_en`` to 0, wait 40 ns and give one
``scan_clk`` pulse. The ring domain captures on it, and the fast domains see
nothing because their scan gates are shut. Then raise ``scan_en`` with
``scan_clk`` low, wait 40 ns and resume shifting.

Never
-----

- Change ``scan_en`` while ``scan_clk`` is running. The scan gates take
  ``scan_en`` while ``scan_clk`` is low, and a change near a rising edge can
  leave a gate's latch undecided and pass a short pulse. Dropping it while
  ``scan_clk`` is high also gives the ring domain a capture edge that the
  pattern did not plan.
- Raise a trigger while ``scan_en`` is 1 or within the first wait. The
  controller ignores a trigger edge while its synchronized ``scan_en`` is 1,
  so no pulse follows.
- Raise both triggers in one capture, or pulse ``scan_clk`` during a
  fast-domain capture. Domains would then capture at unrelated times.
- Leave a trigger high into the next capture. Without a new rising edge no
  pulse follows.
- Change ``tst_mode`` outside the entry and exit sequence above.
- Stop or slow ``clk_dsp`` or ``clk_afe`` during a test. The synchronizers
  stall, and the capture is no longer at speed.
