Runs
====

Each row is a run of the flow or the sign-off that decided something. Slack
is in ns at the slow corner for setup and at the fast corner for hold, on
``clk_dsp`` in functional mode unless the note says otherwise. Area is the
standard-cell area without fill. For the metal-only change of release 1.2
(``chg-*``) the DRC column gives the router's markers. The ``r13-*`` trials
of release 1.3 at the clock tree read their slack before the repair after
the tree, on the placement estimate. The runs of release 1.4 (``m14-1``,
``r14-*`` and ``release-1.4``) and of release 1.5 (``r15-trial-1``,
``release-1.5``) read ``clk_dsp`` at 160 MHz, and ``release-1.4`` and
``release-1.5`` also have +0.681 and +0.721 ns of setup at 144 MHz. The area
of ``r15-trial-1`` is the step figure, which leaves out antenna diodes. The records beside
this file give the cause and the fix.

================  ===========  ========  ==========  ========  =========  =====  ===========  ===============================
Run               Stage        WNS       TNS         Hold      Overflow   DRC    Area (um2)   Record
================  ===========  ========  ==========  ========  =========  =====  ===========  ===============================
``synth-1``       synthesis    n/a       n/a         n/a       n/a        n/a    569,604      ``sizing.rst``
``place-1``       placement    -2.089    -940.984    not run   n/a        n/a    not kept     ``place.rst``
``place-2``       placement    -0.049    -0.173      not run   n/a        n/a    not kept     ``place.rst``
``place-3``       placement    +0.167    0           not run   n/a        n/a    not kept     ``place.rst``
``cts-1``         clock tree   not run   not run     not run   n/a        n/a    not kept     ``clock_tree.rst``
``cts-10``        clock tree   +0.092    0           +0.050    n/a        n/a    not kept     ``clock_tree.rst``, ``repair_modes.rst``
``grt-2``         global rt.   -0.085    not kept    -0.032    0          n/a    not kept     ``global_route.rst``
``route-1``       detail rt.   +1.118    0           -0.158    0          0      791,692      ``route.rst``
``signoff-1``     sign-off     -0.001    -0.001      -0.302    0          0      777,940      ``signoff_full1.rst``
``place-4``       placement    -0.049    -0.090      not run   n/a        n/a    not kept     ``signoff_full2.rst``
``eco-2``         ECO          +0.036    0           +0.034    0          0      781,604      ``signoff_full2.rst``
``signoff-2``     sign-off     +0.036    0           +0.034    0          0      781,604      ``signoff_full2.rst``
``eco-3``         ECO          not kept  not kept    +0.050    0          0      781,591      ``signoff_full2.rst``
``route-3``       detail rt.   failed    failed      failed    0          n/a    n/a          ``signoff_full2.rst``
``run-a``         sign-off     +0.020    0           +0.043    not kept   n/a    not kept     ``clock_tree.rst``
``run-b``         sign-off     -0.455    -14.08      +0.047    not kept   n/a    not kept     ``clock_tree.rst``, ``electrical.rst``
``elec-1..6``     detail rt.   not run   not run     not run   not kept   n/a    not kept     ``electrical.rst``
``run-c``         sign-off     -0.216    -3.727      +0.032    0          0      757,990      ``electrical.rst``
``run-d``         sign-off     -0.289    -5.627      +0.032    0          n/a    not kept     ``electrical.rst``
``run-e``         sign-off     +0.096    0           +0.032    0          n/a    not kept     ``electrical.rst``
``signoff-3``     sign-off     -0.053    -0.507      +0.035    0          0      758,294      ``signoff_full3.rst``
``signoff-4``     sign-off     +0.013    0           +0.050    0          n/a    not kept     ``signoff_full3.rst``
``signoff-5``     sign-off     +0.013    0           +0.050    0          0      758,593      ``signoff_full3.rst``
``rel-a``         sign-off     +0.130    0           +0.050    0          0      758,062      ``release1.rst``
``eco-4``         ECO          +0.142    0           +0.050    0          n/a    not kept     ``release1.rst``
``eco-5``         ECO          +0.131    0           +0.050    0          n/a    not kept     ``release1.rst``
``release-1``     sign-off     +0.159    0           +0.051    0          0      757,242      ``release1.rst``
``rep-2``         hand-off     same      same        same      same       same   757,242      ``release1.rst``
``slew-0``        own check    n/a       n/a         n/a       n/a        n/a    757,242      ``clock_slew.rst``
``models-1``      hand-off     n/a       n/a         n/a       n/a        n/a    757,242      ``models.rst``
``place-5``       placement    -0.387    -6.628      not run   n/a        n/a    not kept     ``control_nets.rst``
``trees-0``       global rt.   -0.011    not kept    not kept  not kept   n/a    not kept     ``control_nets.rst``
``trees-1``       global rt.   -0.041    not kept    not kept  not kept   n/a    not kept     ``control_nets.rst``
``int-1``         sign-off     -0.562    -10.63      +0.051    0          0      768,665      ``release11.rst``
``int-2``         ECO          -0.013    -0.013      +0.050    0          n/a    not kept     ``release11.rst``
``int-3``         ECO          -0.011    -0.011      +0.050    0          n/a    not kept     ``release11.rst``
``int-4``         ECO          +0.106    0           +0.050    0          n/a    not kept     ``release11.rst``
``int-5``         ECO          +0.078    0           +0.051    0          n/a    767,894      ``release11.rst``
``release-1.1``   sign-off     +0.078    0           +0.051    0          0      767,894      ``release11.rst``
``chg-1``         metal ECO    not run   not run     not run   n/a        1      767,894      Release 1.2
``chg-2``         metal ECO    +0.078    0           +0.051    n/a        0      767,894      Release 1.2
``chg-3``         metal ECO    not run   not run     not run   n/a        1      767,894      Release 1.2
``chg-4``         metal ECO    not run   not run     not run   n/a        1      767,894      Release 1.2
``chg-5``         metal ECO    not run   not run     not run   n/a        2      767,894      Release 1.2
``chg-6``         metal ECO    +0.078    0           +0.051    n/a        0      767,894      Release 1.2
``release-1.2``   sign-off     +0.078    0           +0.051    n/a        0      767,894      Release 1.2
``mutants-1``     sign-off     n/a       n/a         n/a       n/a        n/a    n/a          ``mutants.rst``
``mutants-2``     sign-off     n/a       n/a         n/a       n/a        n/a    n/a          ``mutants.rst``
``r13-step-1``    clock tree   -0.380    not kept    -0.567    n/a        n/a    729,300      Release 1.3 steps
``r13-cts-1..4``  clock tree   not kept  not kept    not kept  n/a        n/a    not kept     Release 1.3 steps
``r13-cts-5``     clock tree   -0.547    not kept    -0.567    n/a        n/a    718,198      Release 1.3 steps
``r13-cts-6``     clock tree   not kept  not kept    not kept  n/a        n/a    not kept     Release 1.3 steps
``r13-trial-1``   sign-off     +0.068    0           +0.051    0          0      742,853      Release 1.3 steps
``release-1.3``   sign-off     +0.221    0           +0.051    0          0      744,220      Release 1.3
``m14-1``         sign-off     -0.453    not kept    +0.051    n/a        n/a    744,220      Release 1.4
``r14-trial-1``   detail rt.   -0.520    not kept    -0.047    0          n/a    not kept     Release 1.4
``r14-trial-2``   sign-off     +0.062    0           +0.050    0          0      756,472      Release 1.4
``r14-trial-3``   sign-off     +0.007    0           +0.050    0          0      755,233      Release 1.4
``release-1.4``   sign-off     +0.007    0           +0.050    0          0      755,233      Release 1.4
``size-1.4``      sign-off     n/a       n/a         n/a       n/a        n/a    n/a          Release 1.5
``m15-latency``   own check    n/a       n/a         n/a       n/a        n/a    n/a          Release 1.5
``r15-trial-1``   ECO          +0.175    0           +0.050    0          0      758,031      Release 1.5
``release-1.5``   sign-off     +0.047    0           +0.048    0          0      756,697      Release 1.5
================  ===========  ========  ==========  ========  =========  =====  ===========  ===============================

Records
-------

Every record beside this file, by title, in the order of the work, with the
runs that it describes:

=========================================================  ============================================
Record                                                     Runs
=========================================================  ============================================
Lane count at the first synthesis                          ``synth-1``
Placement timing: reset tree and repair                    ``place-1`` to ``place-3``
Clock tree of clk_dsp                                      ``cts-1``, ``cts-10``, ``run-a``, ``run-b``
Timing repair after the clock tree, one mode a session     ``cts-10``
Global route                                               ``grt-2``
Detailed route and the routed clocks                       ``route-1``
First whole sign-off                                       ``signoff-1``
Second whole sign-off, after the ECO                       ``place-4``, ``eco-2``, ``signoff-2``,
                                                           ``eco-3``, ``route-3``
Clock controller                                           ``signoff-2``, the revised controller
Latency of the clk_dsp branches                            ``signoff-2`` against ``signoff-5``
Electrical margins, antenna rounds and scan port buffers   ``run-b``, ``elec-1..6``, ``run-c`` to
                                                           ``run-e``
Whole sign-offs after the clock and electrical work        ``signoff-3`` to ``signoff-5``
Worst paths of signoff-3                                   ``signoff-3``
Worst paths of signoff-5                                   ``signoff-5``
Hand-off views and their checks                            ``signoff-5``
Release 1.0                                                ``rel-a``, ``eco-4``, ``eco-5``,
                                                           ``release-1``, ``rep-2``
Worst paths of release-1                                   ``release-1``
Clock-path transition on the release-1 layout              ``slew-0``
Timing models: early arrivals and shift mode               ``models-1``
Control-net trees                                          ``place-5``, ``trees-0``, ``trees-1``
Spare cells                                                ``release-1.1``, ``release-1.3``
Release 1.1                                                ``int-1`` to ``int-5``, ``release-1.1``
Own checks on planted faults                               ``release-1.1`` to ``release-1.5``
Release 1.2                                                ``chg-1`` to ``chg-6``, ``release-1.2``
Mutants                                                    ``mutants-1``, ``mutants-2``,
                                                           ``release-1.2``, ``ci-9``, ``ci-15``
Release 1.3 steps                                          ``r13-step-1``, ``r13-cts-1`` to
                                                           ``r13-cts-6``, ``r13-trial-1``
Release 1.3                                                ``release-1.3``, ``ci-9``
Release 1.4                                                ``m14-1``, ``r14-trial-1`` to
                                                           ``r14-trial-3``, ``release-1.4``,
                                                           ``ci-14``
Release 1.5                                                ``size-1.4``, ``m15-latency``,
                                                           ``r15-trial-1``, ``release-1.5``,
                                                           ``ci-15``
=========================================================  ============================================
