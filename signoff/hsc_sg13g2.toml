include = "signoff/hsc_sg13g2.limits.toml"
design = "designs/hsc_sg13g2.json"

[files]
synth = "build/hsc_sg13g2/synth.v"
odb = "build/hsc_sg13g2/final.odb"
gds = "build/hsc_sg13g2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsc_sg13g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsc_sg13g2_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement, and the RTL ties scan_out low"
