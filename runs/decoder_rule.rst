Inner decoder extrinsic rule (model)
====================================

The first bit-error-rate report of the reference model showed pass two worse
than pass one at every noise level. In the plan's first decoder rule, a bit
that no candidate contradicts got a reliability of 16, and the input LLR was
then subtracted. Pass one gives most bits an LLR near 31, so their prior
came out as floor((16 - 31) / 2) = -8, against the decision.

The rule now follows Chase-Pyndiah: such a bit gets an extrinsic value of
plus or minus 16 without subtracting the input. Figures from
``python3 model/ber.py --blocks 2000 --sigma 0.32 0.36 0.40 --jobs 2``:

======== ================ ================ ================
SNR      Pass one         Pass two, before Pass two, after
======== ================ ================ ================
18.2 dB  1.26e-3          7.64e-3          3.38e-4
17.2 dB  3.70e-3          8.72e-3          1.59e-3
16.3 dB  8.21e-3          1.26e-2          5.29e-3
======== ================ ================ ================

The RTL lanes, unit vectors and bench cases all follow the new rule.
