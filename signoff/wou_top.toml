include = "signoff/wou_top.limits.toml"
design = "designs/wou_top.json"

[[macro]]
name = "fakeram_256x128"
model = ["model/macro/fakeram_256x128.sv"]
