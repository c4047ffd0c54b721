# ==========================================================================
# scorr.ys    AIGER model of a miter, built as sby builds it
# ==========================================================================

# Front end
read_rtlil copies.il
read_verilog -sv -formal miter.sv
prep -top miter
hierarchy -smtcheck

# Preparation
scc -select; simplemap; select -clear
memory_nordff
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check
setundef -undriven -anyseq
opt -fast
opt_clean

# AIGER
delete */t:$print
hierarchy -simcheck
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset model.aig
