# Scan enable and test mode are held by case analysis in the func constraints, and repair leaves such port nets unbuffered unless told
set place(repair_args) {-case_ports}
