# Shift mode gives the chain inputs no hold time at the pins, where the flow's
# constraints give them the 20 ps of the other inputs. The flow repairs hold
# on its own constraints alone, so the heads of the chains are held to the
# shift budget from the tree on.
set_input_delay {*}[at_mean_arrival dsp_clk] -min 0 [get_ports scan_in*]
