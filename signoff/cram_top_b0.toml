include = ["signoff/cram_top.limits.toml", "signoff/cram_top_b0_views.toml", "signoff/cram_top_common.toml"]
design = "designs/cram_top_b0.json"
patience = 4

# Revision B0 of the top: A0's routed top, unchanged, streamed again with the
# B0 allocator's layout (eco/b0.mk, b0-top); -D names other folders
[vars]
a0 = "build/cram_top/results/asap7/cram_top/base"
b0 = "build/b0/top/results/asap7/cram_top/b0"

[files]
synth = "$a0/1_2_yosys.v"
odb = "$b0/6_final.odb"
gds = "$b0/6_final.gds"

# B0 changes no cell, connection or wire of the top
[frozen]
start = "$a0/6_final.odb"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
