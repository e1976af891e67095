# the hardened partitions by their views in revision B0: the B0 allocator's
# views from its metal-only layout (eco/b0.mk, b0-views), the replica's of A0
[[macro]]
name = "cram_alloc"
lef = "build/b0/views/cram_alloc.lef"
gds = "build/b0/layout/results/asap7/cram_alloc/b0/6_final.gds"
lib = { slow = "build/b0/views/cram_alloc_slow.lib", fast = "build/b0/views/cram_alloc_fast.lib", typical = "build/b0/views/cram_alloc_typical.lib" }
report = "build/signoff/cram_alloc_b0/report.json"

[[macro]]
name = "cram_replica"
lef = "build/cram_replica/cram_replica.lef"
gds = "build/cram_replica/results/asap7/cram_replica/base/6_final.gds"
lib = { slow = "build/cram_replica/cram_replica_slow.lib", fast = "build/cram_replica/cram_replica_fast.lib", typical = "build/cram_replica/cram_replica_typical.lib" }
