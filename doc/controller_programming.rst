Clock controller programming
============================

Each fast clock of Sonora-EMR (``clk_dsp``, ``clk_afe``) passes through a clock
controller before any buffer. With ``tst_mode`` at 1 the controller gives
its domain ``scan_clk`` while ``scan_en`` is 1, and after a trigger it passes
one or two full pulses of the functional clock for an at-speed capture. The
ring domain runs on ``scan_clk`` in test mode and captures on it.

====================================  ====================  =====================  =====================
Pin                                   Shift                 Fast-domain capture    Ring capture
====================================  ====================  =====================  =====================
``tst_mode``                          1                     1                      1
``scan_en``                           1                     0                      0
``scan_clk``                          25 MHz, ends low      low                    one pulse
``clk_dsp``, ``clk_afe``              running (144 and 48   running                running
                                      MHz, or 160 and
                                      53.33 MHz)
``tst_trig_dsp``, ``tst_trig_afe``    low, or falling       one rises              low
``rst_dsp_n``                         1                     1                      1
``rst_afe_n``, ``rst_ring_n``         ignored               ignored                ignored
====================================  ====================  =====================  =====================

A low ``rst_dsp_n`` in test mode resets every domain. ``clk_ring`` is not
used in test mode.

Entering and leaving test mode
------------------------------

``tst_mode`` is not synchronized to any clock, and nothing interlocks the
controller's scan gate with its pulse gate, which ``tst_mode`` at 0 holds
open. A change of ``tst_mode`` while ``scan_clk`` runs would merge scan and
functional pulses, and a change near a functional clock edge can shorten one
pulse. ``tst_mode`` is therefore changed only with every domain in reset, so
that a short pulse reaches only flip-flops held in reset.

1. Stop ``scan_clk`` low, set ``scan_en`` to 0 and keep both triggers low.
2. Pull ``rst_dsp_n``, ``rst_afe_n`` and ``rst_ring_n`` low, with ``clk_dsp``,
   ``clk_afe`` and ``clk_ring`` running, for at least 4 cycles of each
   domain's clock (27.8 ns, 83.3 ns and 200 ns).
3. Change ``tst_mode``.
4. Wait 100 ns, so that both pulse gates have taken the new enable, and
   release the resets.

The sequence is the same in both directions. After entry the controllers
are not armed, so the first step of a test is a shift. A chip that powers up
with ``tst_mode`` at 1 must pulse ``rst_dsp_n`` low with ``scan_en`` at 0
before the first shift, because the controller flip-flops power up at random
and ``scan_en`` at 1 holds their reset off.

Shift
-----

With ``scan_en`` at 1, ``scan_clk`` clocks all chained flip-flops on its
rising edge. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``,
and both ends and ``scan_en`` are timed at 16 ns against ``scan_clk``.

=======  ========  =============  ===========================================
Chain    Domain    Flip-flops     Pulse-count flip-flop
=======  ========  =============  ===========================================
0 to 3   dsp       757 each       none (one lane each)
4        dsp       756            ``u_occ_dsp.u_count_flop`` at position 733
5        dsp       757            none
6        afe       1,263          ``u_occ_afe.u_count_flop`` at position 120
7        ring      415            none
=======  ========  =============  ===========================================

Positions count from 0 at the flip-flop that ``scan_in`` feeds. In a shift of
``N`` edges, the bit at position ``p`` is the one applied at edge
``N - 1 - p``, counting edges from 0. In a full shift of 1,263 edges, for
example, the dsp count is the bit on ``scan_in[4]`` at edge 529 and the afe
count the bit on ``scan_in[6]`` at edge 1,142. The count flip-flop is loaded
like any other: 0 gives one pulse and 1 gives two. The positions come from
the stitched netlist of release 1.5 (the chain list among the hand-off
views), and the controller check and the scan shift simulation use them.
Release 1.5 has 12 more flip-flops in the ring domain and its chains were
stitched again on its new layout, so a test program written for release 1.4
(dsp count at position 734 of chain 4, afe count at 114 of chain 6, ring
chain of 403) must take the new positions.

Capture in a fast domain
------------------------

1. Stop ``scan_clk`` low after the last shift edge.
2. Drop ``scan_en`` to 0.
3. Wait 100 ns, so that the controller's ``scan_en`` synchronizer sees the 0.
4. Raise the trigger of the domain to be tested (``tst_trig_dsp`` or
   ``tst_trig_afe``) and keep the other trigger low.
5. Wait 250 ns. One or two full-width functional pulses reach the domain, as
   the count flip-flop says, and the other fast domain gets none.
6. Raise ``scan_en`` to 1 with ``scan_clk`` still low, wait 40 ns (one
   ``scan_clk`` period) and resume shifting. Lower the trigger at any time
   during this shift.

The waits follow from the controller as built: two-stage synchronizers, an
edge flip-flop, the pulse counter and the latch-based gate, counted in cycles
of the domain's clock, with margin added. The times in the table are those of
the 144 MHz grade, whose cycles are the longer, so the same waits serve the
160 MHz grade.

======================  ====================================  =======  =======  ============
Wait                    Cycles                                clk_dsp  clk_afe  Used
======================  ====================================  =======  =======  ============
``scan_en`` to trigger  3 (2 synchronizer stages, 1 for the   21 ns    63 ns    100 ns
                        sampling edge)
Trigger to ``scan_en``  7 (sampling 1, synchronizer 2,        49 ns    146 ns   250 ns
                        counter load 1, pulses up to 2,
                        gate closing 1)
======================  ====================================  =======  =======  ============

In the controller check on the netlist of ``release-1.5``, which runs the
clocks at 144 and 48 MHz, the first pulse came 21.6 to 24.4 ns after the
trigger on ``clk_dsp`` and 63.7 to 79.3 ns after it on ``clk_afe``. The check simulates the netlist with the kit's
functional cell models, whose only delay is a fixed clock-to-output time of
the flip-flops and SRAMs, so these times leave out the clock insertion delay
given in the integration notes. The trigger is
asynchronous and needs no alignment, but it must have been low for at least
three cycles before it rises. The shift arms
the controller and the first accepted trigger edge disarms it, so a bouncing
trigger adds no pulse, and a trigger before the first shift gives none.

Capture in the ring domain
--------------------------

With ``scan_clk`` stopped low, drop ``scan_en`` to 0, wait 40 ns and give one
``scan_clk`` pulse. The ring domain captures on it, and the fast domains see
nothing because their scan gates are shut. Then raise ``scan_en`` with
``scan_clk`` low, wait 40 ns and resume shifting.

Never
-----

- Change ``scan_en`` while ``scan_clk`` is running. The scan gates take it
  while ``scan_clk`` is low, so a change near a rising edge can pass a short
  pulse, and a fall while ``scan_clk`` is high gives the ring domain an
  unplanned capture edge.
- Raise a trigger while ``scan_en`` is 1 or within the first wait. No pulse
  follows.
- Raise both triggers in one capture, or pulse ``scan_clk`` during a
  fast-domain capture.
- Leave a trigger high into the next capture. Without a new rising edge no
  pulse follows.
- Change ``tst_mode`` outside the entry and exit sequence.
- Stop or slow ``clk_dsp`` or ``clk_afe`` during a test. The synchronizers
  stall, and the capture is no longer at speed.
