# =============================================================================
# evaluator_equivalence.ys : miter of both evaluators for signal correspondence
# =============================================================================

# Both copies and the harness
read_slang render_pkg.sv tile_evaluator.sv tile_evaluator_release11.sv evaluator_equivalence.sv --top evaluator_equivalence
prep -top evaluator_equivalence
flatten
hierarchy -top evaluator_equivalence
opt_clean

# Products cut to free values
write_rtlil products_exact.il
exec -expect-return 0 -- python3 product_cut.py products_exact.il products_cut.il
design -reset
read_rtlil products_cut.il
prep -top evaluator_equivalence

# Every register starts at zero. Signal correspondence needs one start state,
# so a random start is left to the co-simulation.
setundef -zero -init
async2sync
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
setundef -undriven -anyseq
delete -output
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map evaluator_equivalence.aim evaluator_equivalence.aig
