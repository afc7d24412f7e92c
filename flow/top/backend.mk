# tbr_top scan, clock tree and routing settings

# Scan chains: three of core_clk flops from scan_in[0], one of reg_clk flops on scan_in[3]
export TBR_SCAN_CHAINS = core_clk 0 3 reg_clk 3 1
export TBR_SCAN_BAND = 10.8

# Clock tree
# LVT buffers, as the flops, with a BUFx12 root
export TBR_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export TBR_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export TBR_CTS_CLUSTER_SIZE = 20
export TBR_CTS_CLUSTER_DIAMETER = 40
# Further options of the tree builder, for this level only
export TBR_CTS_OPTIONS =
export TBR_HOLD_MARGIN = 10
# Hold buffers farther than this many microns from their pins are moved to them before legalization
export TBR_BUFFER_REACH = 20
# The slices' own tree: their port registers sit 288 ps after the clock pin at SS on the routed
# slice (sign-off's port skew check, mean arrival). Each pin gets its own buffer chain from the
# port, with a buffer at every step along the way, and its arrival is set that much ahead of the
# top's registers.
export TBR_SLICE_INSERTION = 288
export TBR_SLICE_TRUNK_STEP = 50

# Routing settings, kept apart so that their changes leave the clock tree alone
include $(dir $(DESIGN_CONFIG))route.mk
