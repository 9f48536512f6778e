# scan enable
# The functional constraints hold scan_en at 0, and repair_design leaves a constant net alone,
# which kept all 5,550 scan enable pins on the port's own net. The case is lifted for this step.
unset_case_analysis [get_ports scan_en]
