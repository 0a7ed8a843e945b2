include = "signoff/hsc_asap7.limits.toml"
design = "designs/hsc_asap7.json"

[files]
synth = "build/hsc_asap7/synth.v"
odb = "build/hsc_asap7/final.odb"
gds = "build/hsc_asap7/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsc_asap7_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsc_asap7_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement, and the RTL ties scan_out low"
