include = "signoff/teq_partition.limits.toml"
design = "designs/teq_partition.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
