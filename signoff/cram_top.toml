include = ["signoff/cram_top.limits.toml", "signoff/cram_top_$partitions.toml", "signoff/cram_top_common.toml"]
design = "designs/cram_top.json"
patience = 4

# partitions = "views" for the hardened partitions, "rtl" before they have views
[vars]
partitions = "views"

[files]
synth = "build/cram_top/results/asap7/cram_top/base/1_2_yosys.v"
odb = "build/cram_top/results/asap7/cram_top/base/6_final.odb"
gds = "build/cram_top/results/asap7/cram_top/base/6_final.gds"
