include = "signoff/swe_slice_b0.limits.toml"
design = "eco/swe_slice_b0.json"
patience = 3

# B0 is the A0 slice after its timing ECO, rewired by the B0 ECO. The netlist is compared
# with a synthesis of the patched RTL. Both are in the B0 work folder, A0's unless make
# was given another (-D b0_work=... for B0_SLICE_WORK=...).
[vars]
b0_work = "build/flow/swe_slice"

[files]
synth = "$b0_work/results/asap7/swe_slice/b0/1_2_yosys.v"
odb = "$b0_work/results/asap7/swe_slice/b0/6_final.odb"
gds = "$b0_work/results/asap7/swe_slice/b0/6_final.gds"

[frozen]
start = "build/flow/swe_slice/results/asap7/swe_slice/eco/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "B0 is a metal-only respin: spare cells placed in A0 are rewired, and only the nets they touch are routed again"

[[mode]]
name = "func"
sdc = ["constraints/swe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swe_slice.sdc"]

# PORT BUDGETS
# The slice's share of the top's budgets, derived in the specification's port budget section.
[[timing.port]]
name = "l3_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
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
reason = "the chains are stitched after placement, and the RTL drives scan_out low"
