include = "signoff/wou_chan.limits.toml"
design = "designs/wou_chan.json"

[[macro]]
name = "fakeram_256x128"
model = ["model/macro/fakeram_256x128.sv"]
