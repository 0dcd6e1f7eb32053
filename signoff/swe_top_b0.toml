include = "signoff/swe_top_b0.limits.toml"
design = "eco/swe_top_b0.json"
patience = 4

# B0 is the final A0 top rewired by the B0 ECO, with the B0 slice inside. The netlist is
# compared with a synthesis of the patched RTL.
[files]
synth = "build/flow/swe_top/results/asap7/swe_top/b0/1_2_yosys.v"
odb = "build/flow/swe_top/results/asap7/swe_top/b0/6_final.odb"
gds = "build/flow/swe_top/results/asap7/swe_top/b0/6_final.gds"

[frozen]
start = "build/flow/swe_top/results/asap7/swe_top/closure/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "B0 is a metal-only respin: spare cells placed in A0 are rewired, and only the nets they touch are routed again"

[[mode]]
name = "func"
sdc = ["constraints/swe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swe_top_shift.sdc"]

# MACROS
[[macro]]
name = "swe_slice"
lef = "build/flow/abstract/b0/swe_slice.lef"
gds = "build/flow/swe_slice/results/asap7/swe_slice/b0/6_final.gds"
lib = { slow = "build/flow/abstract/b0/swe_slice_slow.lib", typical = "build/flow/abstract/b0/swe_slice_typical.lib", fast = "build/flow/abstract/b0/swe_slice_fast.lib" }
report = "build/signoff/swe_slice_b0/report.json"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 16 to 31 of the read data carry only the ID register's value, 0x5357_4531, whose zero bits there are constant"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word-aligned, apb_pprot is ignored, and the writable fields are bits 0 to 3 of byte 0, as the interface document's APB section gives"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_channel*.slice_rst_n", "u_stat_counters.corrected_gray", "u_stat_counters.counts_reset", "u_stat_counters.swaps_gray", "u_stat_counters.uncorrectable_gray"]
reason = "the slices' reset states, the counters' reset flag and the Gray-coded event counts enter the pclk domain through the APB block's synchronisers (u_released_sync, u_counts_reset_sync, u_swaps_sync, u_corrected_sync, u_uncorrectable_sync)"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "a slice reads its scan inputs only while scan_en is high, in shift; in the functional mode scan_en is low and random scan inputs change no flop or output (the scan isolation check)"
