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

# No [frozen] table: B0 leaves the top's database as A0's, a copy of the same
# file (b0-top), and sign-off refuses a frozen start equal to the final
# layout. The metal-only change is judged at the allocator
# (cram_alloc_b0.toml), and the top's GDS is compared with A0's by
# scripts/gds_xor.py.
