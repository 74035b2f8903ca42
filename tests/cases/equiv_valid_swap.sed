# ----------------------------------------------------------------------------
# equiv_valid_swap.sed    plane receive valid wired to its sof pin
# ----------------------------------------------------------------------------

s/\.fab_rx_valid   (fab_rx_valid\[plane\])/.fab_rx_valid   (fab_rx_sof[plane])/
