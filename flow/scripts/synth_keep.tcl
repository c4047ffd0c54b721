# ==========================================================================
# synth_keep.tcl    Registers reach the netlist under their RTL names
# ==========================================================================

# Sourced by the flow's synthesis front end, after the RTL is read and
# before synthesis. The sign-off rtl check of scratch tree C9 matched
# 3,335 registers of the netlist to no RTL register. They sit behind 99 RTL
# registers that synthesis merged with others of equal next state or folded
# into their adders (initialize, tag_0, the weight lanes' sum_2 and
# field_1, energy_1, product_sum, divisor3), and behind the state machines
# of the exchange and host interfaces, which Yosys re-encodes.
#
# No state machine is extracted or re-encoded, and no register is merged
# with another or removed: each keeps its own flip-flops and its name.

setattr -set fsm_encoding {"none"} w:*
setattr -set keep 1 {t:$*dff*}
