// ==========================================================================
// lint.vlt    Verilator waivers for cell models and assertions
// ==========================================================================

`verilator_config

lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_*"
lint_off -rule BLKSEQ     -file "*/asap7sc7p5t_SEQ_*"
lint_off -rule UNDRIVEN   -file "*/asap7sc7p5t_SEQ_*"

// The step-length assertion looks 31 cycles back, which costs simulation
// time only.
lint_off -rule TICKCOUNT -file "*rtl/tern_chain.sv"
