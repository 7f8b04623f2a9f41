Engine synthesis mapping
========================

The engine was synthesized three ways from one frozen copy of its RTL and taken through detailed placement, timed at ss_100C_1v60 with 5% derates and no clock tree.

===================================================  ===========  ============================
Mapping                                              Logic cells  Worst slack, register paths
===================================================  ===========  ============================
stock (LUT-based ABC script, full-adder map)         9,398        -14.63 ns
``ABC_AREA`` 1, no adder map, ``SYNTH_ARGS -noabc``  16,575       +4.73 ns
``ABC_AREA`` 1, no adder map                         14,807       +2.43 ns
===================================================  ===========  ============================

The stock mapping builds the 24-bit sums as ripple-carry chains, and its worst path is the NCO's phase accumulator (``u_tracker/theta``). The third mapping meets the period with 2.4 ns to spare for 12% fewer cells than the second, so the flow uses it. The worst path then runs from ``u_tracker/u_symbol_sync/sample_valid`` through the window select into the estimator's correction sum (9.2 ns of data path).

An earlier estimate outside the flow (``synth``, ``dfflibmap`` and ``abc -D 12500`` without buffering) read -19.25 ns, because a single ``nor2_1`` drove about 300 enable pins. The RTL changes that followed split the derotation operands and the wide accumulators into registered halves and removed 304 enables from the phase registers.
