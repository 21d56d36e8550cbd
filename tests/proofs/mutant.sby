# ------------------------------------------------------------------
# mutant.sby
# Equivalence of a cut and its mutant copy
# ------------------------------------------------------------------

# k-induction from reset. The base case also finds the counterexample of
# a mutant that the bench catches, within its depth.
[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_rtlil miter.il
hierarchy -top miter

[files]
miter.il
