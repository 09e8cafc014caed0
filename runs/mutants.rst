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
