Mutants
=======

``mutants-1`` (``signoff run signoff/sonora.toml --only bench,coverage,mutants``)
passed the testbench and coverage but not the mutant bars: 23 of 30 mutants
caught (at least 26) and 12 of 20 in control logic (at least 14). Among the
survivors were a reset source that only test mode uses, front-end outputs
that were never checked during an afe reset, a burst length with bit 2 set
that no run used, and the table error bit around a dsp reset.

We answered them with new checks in the testbench and no change to the
design. A twelfth run (``test=scan``) exercises test mode on the RTL: with
``rst_afe_n`` and ``rst_ring_n`` held low the ring must still answer frames
on ``scan_clk``, each afe capture must give exactly one drive change and a
dsp capture none. ``mutants-2`` caught 29 of 30 and 17 of 20.

============  ===========  ===============  ==========  ============
Run           All          Control logic    Lines       Branches
============  ===========  ===============  ==========  ============
mutants-1     23 of 30     12 of 20         98.2%       96.7%
mutants-2     29 of 30     17 of 20         99.3%       98.8%
============  ===========  ===============  ==========  ============

Four survivors remain, and we found no behaviour that the specification
constrains which they change. Two are flip-flops without a reset
(``u_rx.u_read_request_sync.q``, ``u_rx.read_bin``) that reset logic loads
at the first clock edge of any reset of the minimum length. In the noise
estimator the mutated ``square_i`` is always overwritten before use, and in
the correlator ``written_channel`` differs only when ``magnitude_valid`` is
high in two cycles in a row, which the integrator's schedule never does.
Three mutants are caught by one check alone (a low-mu calibration read on
one lane, one ring-reset trial, one noise read held behind a window-end
update), so later timing changes could lose them.

Release 1.2
-----------

On the changed copy (sign-off configuration of release 1.2, run
``release-1.2``) the draw takes the new expressions of the report interface
too, and the bench catches 29 of 30 and 16 of 20. The one mutant drawn in
the new logic (quiet stuck at 0 in the drop condition) is caught by
``test=edges``. The survivors are the four above and
``u_corr.set_freq_sel`` without its reset, which the listen-set register
loads at every listen set before the address, the baseline or the centroid
reads it. After a reset every baseline flag is clear, so the baseline reads
zero whatever the bit holds until the first listen set has loaded it.

The new logic has its own 15 mutants (``eco/release12/mutants``), run by
``make change-mutants`` on the changed copy: the state's reset value and a
reset that keeps it, the update without the overrun term, without the valid
bit or on every report, the value without either pen bit, stuck at 1 or
cleared by a no-pen overrun, the drop without either pen bit or ignoring
quiet either way, and the two registers taking a dropped report. All 15 are
caught, by ``test=edges``, ``test=report`` or ``test=reset_dsp``. Two
mutants of the review are equivalent and not in the set: the update enabled
by ``report_valid`` in place of ``accepted`` (a dropped report writes 1 into
a quiet bit that holds 1) and the overrun term without ``to_waiting``. A
third, the overrun term without ``!register_free``, would need a report in
the cycle where the report register is taken with both places full, which
the bench does not make with no-pen or invalid reports, so it is not in the
set either.

Release 1.3
-----------

On the gated sources (run ``release-1.3``) the sign-off's draw catches 29 of
30 and 18 of 20 in control logic. The survivors are
``u_rx.u_read_request_sync.q`` and ``u_rx.read_bin`` without their reset
and ``!square_q`` stuck at 1 in the noise estimator, all named before. The
change review's draw on the gated RTL (Change review: release 1.3, G6) took
three mutants in the new enables: two were caught, and one, ``!rst_n``
stuck at 1 in the measured-sum gate's enable, was set aside by the draw as
it touches only scan or reset behaviour. The gating test's reset checks
fail that kind of mutant on the correlator's write-data gate (its fault).

The no-pen mutants now run on the main sources (``make nopen-mutants``,
``tests/mutants/nopen``): the 15 of release 1.2, copied unchanged since
``rtl/rpt_if.sv`` kept its multiplexers, and a 16th, the overrun term
without ``!register_free``. Each runs the twelve bench runs and the own
report tests (``tests/report``). All 16 are caught (run ``ci-9``, 469 s at
eight jobs). The 16th is caught only by the own ``rpt_if`` test, in the case
of an invalid report arriving while quiet is set in the cycle the report
register is taken with both places full; the locked bench passes it.

========  ==============================  ==================================================
Mutant    Change                          Caught by
========  ==============================  ==================================================
01        quiet resets set                ``reset_dsp``, ``edges``, both own tests
02        quiet kept through reset        ``reset_dsp``, own ``rpt_if`` test
03        update without the overrun      ``report``, own ``rpt_if`` test
04        update without valid            ``reset_dsp``, ``edges``, ``report``, both own tests
05        update on every report          ``edges``, own ``rpt_if`` test
06        no-pen overrun clears quiet     ``report``, own ``rpt_if`` test
07        value without ``pen_x``         ``edges``, both own tests
08        value without ``pen_y``         ``edges``, ``report``, own ``rpt_if`` test
09        value stuck at 1                ``reset_dsp``, ``edges``, ``report``, both own tests
10        drop without ``pen_x``          ``reset_dsp``, ``edges``, ``report``, own ``rpt_if`` test
11        drop without ``pen_y``          ``edges``, ``report``, own ``rpt_if`` test
12        drop ignores quiet clear        ``reset_dsp``, ``edges``, ``report``, both own tests
13        drop ignores quiet set          ``reset_dsp``, ``edges``, ``report``, both own tests
14        register takes a dropped one    ``reset_dsp``, ``edges``, ``report``, both own tests
15        waiting takes a dropped one     ``report``, own ``rpt_if`` test
16        overrun without register free   own ``rpt_if`` test only
========  ==============================  ==================================================

The killing runs were listed by the mutant script in a run at three jobs
before ``ci-9``; ``ci-9`` gave the same 16 of 16.

Release 1.5
-----------

On the sources of release 1.5 (CI run ``ci-15``) the sign-off's draw catches
26 of 30 and 18 of 20 in control logic. The control survivors are
``u_rx.read_bin`` without its reset and ``!square_q`` stuck at 1, named
before. Among all logic the survivors are ``u_rx.u_read_request_sync.q``
without its reset, release 1.4's two lane mutants (29 and 30, which
``make lane-test`` catches), and one new to this release, mutant 13:
``u_tbl.access_start`` inverted as the condition that loads ``read_addr``.

With that mutant ``read_addr`` follows ``tbl_addr`` in every cycle but an
access start, so it differs from the design's only if ``tbl_addr`` changes
while an access runs. The repaired ring node changes the copy only after a
``TBL_CTRL`` write in its idle state, which it reaches after the
acknowledge, or after a ring reset at least a release and a frame later
(about 600 ns), while an access takes at most 40 ``clk_dsp`` cycles
(278 ns at 144 MHz). Outside an access, ``read_addr`` reaches the noise table
and baseline SRAM only through their ring-read branches, which need the
request. So the mutant is equivalent under the specification's reset
lengths, and no test at the ports can catch it. On release 1.4 the locked
bench's noise test caught it, since a ring reset sent ``tbl_addr`` to 0
under the running access. The draw stays as the sign-off makes it.
