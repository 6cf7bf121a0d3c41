# Bonder top constraints for the flow

source constraints/acb_top.sdc

# Test controls
# The flow leaves scan_en and test_mode free, so that both the functional and the shift paths into every scan flop
# are timed and repaired. The two ports themselves are static in test, set long before any capture edge, so their
# own fanout is not timed here. repair_design still buffers it for slew and capacitance.
set_false_path -from [get_ports {scan_en test_mode}]
