# Release 1.4 ECO settings of the mapping onto spares

# M5 and the vias to it keep release 1.3's masks, M6 and above too.
TS1_HELD_LAYERS = M5 V4 M6 V5 M7 V6 M8 V7 M9 V8

# The phase[1] register's D net has M5 wire, and so have three inputs of its driver _16591_
# (AO32: A1 and B1 the core reset's complement, A3 dn EC bit 1). A2 and B2 both take the new
# next state, which is 0 in reset, so the gate gives it through unchanged.
TS1_DRIVER_INPUTS = _16591_:A2,B2

# The logic is mapped for a 300 ps stage, without AOI21 (two an island, which the mapping would
# spread over four islands), the delay cells and the BUFx4s, which the buffering of long nets
# takes. The four islands of the core and receive domains within 60 um of the tracker and the
# up records give the gates, the two core islands the flops.
TS1_MAP_PERIOD = 300
TS1_MAP_BARRED = AOI21xp33 HB1xp67 BUFx4
TS1_REACH = spare_(core_clk|ds_rx_clk|us_rx_clk)_
TS1_FLOP_ISLANDS = spare_core_clk_
TS1_BUFFERS = BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R
TS1_BUFFER_REACH = 25
# Classes swap only where the islands in reach hold too few, since an OA222 with joined inputs
# is slower than the AND or OR that it stands for.
TS1_ASSIGN_OPTIONS =
