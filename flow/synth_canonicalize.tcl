# Clock cells and kept hierarchy

read_verilog -overwrite -sv $::env(PROJECT_ROOT)/flow/clock_cells.v
hierarchy -check -top $::env(DESIGN_NAME)

# Each lane stays a module of its own, so that equal registers in different
# lanes are never merged. Everything else is flattened.
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/u_lane* %M
