R21: release 3.0's top signed off without a frozen table
=========================================================

Run: ``signoff run signoff/nrfe_top_r3.toml -j 8`` in the working tree of
commit 3ddae5c, on the build that R19 signed off (the top's DEF is release
2.1's, SHA-256 172589ac...; the block GDS a6df2a13...; both as recorded in
runs/release_hashes.txt). 10.7 minutes.

What changed: the configuration only (design review RV3-1). Release 3.0
makes no change at the top, so it has no [frozen] table and no ECO figure
goals; the block power goal (386.0 mW) stays. The three rows of
signoff/pending, which blamed the command for refusing a comparison of the
final DEF with itself, are removed with the file. That the top is release
2.1's is shown by ``make release-hashes`` and ``make r3-mask-list``.

Result::

   N/A   frozen       the configuration freezes nothing
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS nrfe_top_r3: 31 passed; not applicable: frozen, rebuilt, faults

Figures, equal to R19's: power 368.26 mW, setup +0.801 ns (func, slow),
hold +0.072 ns (func, fast), DRC 0. Not run here: the project's own checks
(R20 ran them on the same build).
