include = "signoff/swe_top.limits.toml"
design = "design.json"
patience = 4

# The slice's GDS is the one after its timing ECO; -D slice_variant=base takes the routed
# slice before it.
[vars]
slice_variant = "eco"

[files]
synth = "build/flow/swe_top/results/asap7/swe_top/base/1_2_yosys.v"
odb = "build/flow/swe_top/results/asap7/swe_top/base/6_final.odb"
gds = "build/flow/swe_top/results/asap7/swe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/swe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swe_top_shift.sdc"]

# MACROS
[[macro]]
name = "swe_slice"
lef = "build/flow/abstract/swe_slice.lef"
gds = "build/flow/swe_slice/results/asap7/swe_slice/$slice_variant/6_final.gds"
lib = { slow = "build/flow/abstract/swe_slice_slow.lib", typical = "build/flow/abstract/swe_slice_typical.lib", fast = "build/flow/abstract/swe_slice_fast.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and the RTL drives their scan_out low"
