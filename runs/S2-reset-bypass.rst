S2: top synthesis missed the clock by 773 ps
============================================

The first synthesis of the top reported the clock missed by 773 ps. The path
ran from ``rst_n`` through the test-mode bypass of the reset synchronizer to
every synchronously reset register of the compute domain. The constraints
bound the reset input with a maximum delay, as every asynchronous input must
be bound, and synthesis mapped the bypass (``rst = test_mode ? ~rst_n :
stage2``) to an AO222 with a third, redundant product term. That consensus
term lets the raw reset past ``test_mode = 0``, so case analysis no longer cut
the path, and the reset's bound applied to 4,000 registers. Because one path
missed the clock by far, synthesis also relaxed the whole top.

The bypass is now built from kit cells inside the synchronizer wrapper (two
inverters and an AO22), so no consensus term can appear (commit d6c2957). The
raw reset then reaches only the synchronizer's first flop in functional mode.

===================================  ===============  ===============
top synthesis                        before           after
===================================  ===============  ===============
clock by estimate                    missed, 773 ps   met, 3 ps spare
cells                                9,344            9,597
sign-off ``crossings`` (reset)       failed           passed
===================================  ===============  ===============
