# Release 1.1 ECO settings

set eco_prefix eco_

# Chains for the added flops
# The fabric flop joins the column's one hclk chain. The ten core chains hold 300 flops each, so
# the three core flops go to the shortest chain, the transmit chain, after its last flop: that
# chain then changes domain once, from tx_clk to core_clk, which shift mode times as one clock.
set eco_chains {
    260 {u_trace.arm_previous$_SDFF_PP0_ u_trace.mismatch_frozen$_SDFFE_PP0P_ u_ahb_slave.trace_mismatch_trigger$_SDFFE_PP0P_}
    263 {u_ahb_slave.fabric_mismatch_trigger$_SDFFE_PP0P_}
}

# Repair
# The touched paths aim at the worst setup slack of the released top, as the flow extracts it
# (+39 ps).
set eco_setup_margin 40
