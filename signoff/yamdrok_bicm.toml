include = "signoff/yamdrok_bicm.limits.toml"
name = "yamdrok_bicm-$variant"
design = "designs/yamdrok_bicm_$variant.json"
patience = 3
related_clocks = [["clk", "ctrl_clk"]]

[vars]
variant = "base"

[files]
synth = "build/yamdrok_bicm-$variant/1_synth.v"
odb = "build/yamdrok_bicm-$variant/6_final.odb"
gds = "build/yamdrok_bicm-$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/yamdrok_bicm-$variant/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/yamdrok_bicm-$variant/src/constraints/shift.sdc"]

# MACROS
# The flow lays out with copies of the LEFs that give every input an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/yamdrok_bicm-$variant/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/yamdrok_bicm-$variant/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask slews to 0.04 ns, which no cell meets, so the SDC's 1.5 ns limit holds these pins"

# PORT BUDGETS
# The scan ports and, in shift mode, every port get 40% of their clock's period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and scan_en is 0 in functional mode"

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["ddr_awsize", "ddr_awburst", "ddr_arlen", "ddr_arsize", "ddr_arburst", "ddr_bready",
         "ddr_awaddr[0]", "ddr_awaddr[1]", "ddr_awaddr[2]", "ddr_araddr[0]", "ddr_araddr[1]", "ddr_araddr[2]",
         "ddr_awlen[4]", "ddr_awlen[5]", "ddr_awlen[6]", "ddr_awlen[7]"]
reason = "the DDR master uses 8-byte beats and addresses, INCR bursts of at most 16 beats and single-beat reads, and always takes write responses"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_wstrb"]
reason = "register addresses are word aligned and every write is taken as a whole word"

[[allow]]
what = "unread_input"
names = ["ddr_bresp", "ddr_rresp", "ddr_rlast"]
reason = "the DDR master does not check responses, and every read is a single beat"

# COVERAGE
[[coverage.exclude]]
module = "gw_rom"
text = ["default: rate"]
reason = "every MOD from 0 to 5 has a group order at every rate, and the group index counts 0 to 44, the 45 groups of a 16,200-bit codeword, so only a setting outside the register ranges reaches these defaults"

[[coverage.exclude]]
module = "gw_rom"
text = ["default: group"]
reason = "every RATE from 0 to 11 has group orders, so only a RATE outside the register range reaches this default"

[[coverage.exclude]]
module = "ldpc_rom"
text = ["default: word"]
reason = "every RATE from 0 to 11 has an address table, so only a RATE outside the register range reaches this default"

[[coverage.exclude]]
module = "ldpc_rom"
text = ["default: rate13_word"]
reason = "the table index stops at the last entry of the selected table, and the 13/15 table is the longest"

[[coverage.exclude]]
module = "csr"
text = ["if (!commit_busy) begin"]
reason = "commit_seen_q takes the new toggle on the clk edge between two ctrl_clk edges, so COMMIT_WAIT never finds COMMIT_BUSY at 1"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset pin enters a reset synchroniser on its own clock, whose second, synchronously asserting stage drives the registers. The reset of both domains is synchronised on clk from rst_n | ctrl_rst_n, which is low only while both pins are low, and the pins are low together for at least three ctrl_clk cycles or not at all (interface, Clocks and resets), so no pulse shorter than that reaches its asynchronous clear"

# POWER
# Feed points where the met5 straps meet the chip's ring on the west and east edges, as 'make feed-points' prints
# them from the grid.
[power]
sources.VPWR = [
    ["met5", 0.800, 38.080],
    ["met5", 0.800, 65.280],
    ["met5", 0.800, 92.480],
    ["met5", 0.800, 119.680],
    ["met5", 0.800, 146.880],
    ["met5", 0.800, 174.080],
    ["met5", 0.800, 201.280],
    ["met5", 0.800, 228.480],
    ["met5", 0.800, 255.680],
    ["met5", 0.800, 282.880],
    ["met5", 0.800, 310.080],
    ["met5", 0.800, 337.280],
    ["met5", 0.800, 364.480],
    ["met5", 0.800, 391.680],
    ["met5", 0.800, 418.880],
    ["met5", 0.800, 446.080],
    ["met5", 0.800, 473.280],
    ["met5", 0.800, 500.480],
    ["met5", 0.800, 527.680],
    ["met5", 0.800, 554.880],
    ["met5", 0.800, 582.080],
    ["met5", 0.800, 609.280],
    ["met5", 0.800, 636.480],
    ["met5", 0.800, 663.680],
    ["met5", 0.800, 690.880],
    ["met5", 0.800, 718.080],
    ["met5", 0.800, 745.280],
    ["met5", 0.800, 772.480],
    ["met5", 0.800, 799.680],
    ["met5", 0.800, 826.880],
    ["met5", 0.800, 854.080],
    ["met5", 0.800, 881.280],
    ["met5", 0.800, 908.480],
    ["met5", 0.800, 935.680],
    ["met5", 0.800, 962.880],
    ["met5", 0.800, 990.080],
    ["met5", 0.800, 1017.280],
    ["met5", 0.800, 1044.480],
    ["met5", 0.800, 1071.680],
    ["met5", 0.800, 1098.880],
    ["met5", 0.800, 1126.080],
    ["met5", 0.800, 1153.280],
    ["met5", 0.800, 1180.480],
    ["met5", 0.800, 1207.680],
    ["met5", 0.800, 1234.880],
    ["met5", 0.800, 1262.080],
    ["met5", 0.800, 1289.280],
    ["met5", 0.800, 1316.480],
    ["met5", 0.800, 1343.680],
    ["met5", 0.800, 1370.880],
    ["met5", 0.800, 1398.080],
    ["met5", 0.800, 1425.280],
    ["met5", 0.800, 1452.480],
    ["met5", 0.800, 1479.680],
    ["met5", 0.800, 1506.880],
    ["met5", 0.800, 1534.080],
    ["met5", 0.800, 1561.280],
    ["met5", 0.800, 1588.480],
    ["met5", 0.800, 1615.680],
    ["met5", 0.800, 1642.880],
    ["met5", 0.800, 1670.080],
    ["met5", 0.800, 1697.280],
    ["met5", 0.800, 1724.480],
    ["met5", 0.800, 1751.680],
    ["met5", 0.800, 1778.880],
    ["met5", 0.800, 1806.080],
    ["met5", 0.800, 1833.280],
    ["met5", 0.800, 1860.480],
    ["met5", 0.800, 1887.680],
    ["met5", 0.800, 1914.880],
    ["met5", 0.800, 1942.080],
    ["met5", 0.800, 1969.280],
    ["met5", 0.800, 1996.480],
    ["met5", 0.800, 2023.680],
    ["met5", 3244.500, 38.080],
    ["met5", 3244.500, 65.280],
    ["met5", 3244.500, 92.480],
    ["met5", 3244.500, 119.680],
    ["met5", 3244.500, 146.880],
    ["met5", 3244.500, 174.080],
    ["met5", 3244.500, 201.280],
    ["met5", 3244.500, 228.480],
    ["met5", 3244.500, 255.680],
    ["met5", 3244.500, 282.880],
    ["met5", 3244.500, 310.080],
    ["met5", 3244.500, 337.280],
    ["met5", 3244.500, 364.480],
    ["met5", 3244.500, 391.680],
    ["met5", 3244.500, 418.880],
    ["met5", 3244.500, 446.080],
    ["met5", 3244.500, 473.280],
    ["met5", 3244.500, 500.480],
    ["met5", 3244.500, 527.680],
    ["met5", 3244.500, 554.880],
    ["met5", 3244.500, 582.080],
    ["met5", 3244.500, 609.280],
    ["met5", 3244.500, 636.480],
    ["met5", 3244.500, 663.680],
    ["met5", 3244.500, 690.880],
    ["met5", 3244.500, 718.080],
    ["met5", 3244.500, 745.280],
    ["met5", 3244.500, 772.480],
    ["met5", 3244.500, 799.680],
    ["met5", 3244.500, 826.880],
    ["met5", 3244.500, 854.080],
    ["met5", 3244.500, 881.280],
    ["met5", 3244.500, 908.480],
    ["met5", 3244.500, 935.680],
    ["met5", 3244.500, 962.880],
    ["met5", 3244.500, 990.080],
    ["met5", 3244.500, 1017.280],
    ["met5", 3244.500, 1044.480],
    ["met5", 3244.500, 1071.680],
    ["met5", 3244.500, 1098.880],
    ["met5", 3244.500, 1126.080],
    ["met5", 3244.500, 1153.280],
    ["met5", 3244.500, 1180.480],
    ["met5", 3244.500, 1207.680],
    ["met5", 3244.500, 1234.880],
    ["met5", 3244.500, 1262.080],
    ["met5", 3244.500, 1289.280],
    ["met5", 3244.500, 1316.480],
    ["met5", 3244.500, 1343.680],
    ["met5", 3244.500, 1370.880],
    ["met5", 3244.500, 1398.080],
    ["met5", 3244.500, 1425.280],
    ["met5", 3244.500, 1452.480],
    ["met5", 3244.500, 1479.680],
    ["met5", 3244.500, 1506.880],
    ["met5", 3244.500, 1534.080],
    ["met5", 3244.500, 1561.280],
    ["met5", 3244.500, 1588.480],
    ["met5", 3244.500, 1615.680],
    ["met5", 3244.500, 1642.880],
    ["met5", 3244.500, 1670.080],
    ["met5", 3244.500, 1697.280],
    ["met5", 3244.500, 1724.480],
    ["met5", 3244.500, 1751.680],
    ["met5", 3244.500, 1778.880],
    ["met5", 3244.500, 1806.080],
    ["met5", 3244.500, 1833.280],
    ["met5", 3244.500, 1860.480],
    ["met5", 3244.500, 1887.680],
    ["met5", 3244.500, 1914.880],
    ["met5", 3244.500, 1942.080],
    ["met5", 3244.500, 1969.280],
    ["met5", 3244.500, 1996.480],
    ["met5", 3244.500, 2023.680],
]
sources.VGND = [
    ["met5", 0.800, 24.480],
    ["met5", 0.800, 51.680],
    ["met5", 0.800, 78.880],
    ["met5", 0.800, 106.080],
    ["met5", 0.800, 133.280],
    ["met5", 0.800, 160.480],
    ["met5", 0.800, 187.680],
    ["met5", 0.800, 214.880],
    ["met5", 0.800, 242.080],
    ["met5", 0.800, 269.280],
    ["met5", 0.800, 296.480],
    ["met5", 0.800, 323.680],
    ["met5", 0.800, 350.880],
    ["met5", 0.800, 378.080],
    ["met5", 0.800, 405.280],
    ["met5", 0.800, 432.480],
    ["met5", 0.800, 459.680],
    ["met5", 0.800, 486.880],
    ["met5", 0.800, 514.080],
    ["met5", 0.800, 541.280],
    ["met5", 0.800, 568.480],
    ["met5", 0.800, 595.680],
    ["met5", 0.800, 622.880],
    ["met5", 0.800, 650.080],
    ["met5", 0.800, 677.280],
    ["met5", 0.800, 704.480],
    ["met5", 0.800, 731.680],
    ["met5", 0.800, 758.880],
    ["met5", 0.800, 786.080],
    ["met5", 0.800, 813.280],
    ["met5", 0.800, 840.480],
    ["met5", 0.800, 867.680],
    ["met5", 0.800, 894.880],
    ["met5", 0.800, 922.080],
    ["met5", 0.800, 949.280],
    ["met5", 0.800, 976.480],
    ["met5", 0.800, 1003.680],
    ["met5", 0.800, 1030.880],
    ["met5", 0.800, 1058.080],
    ["met5", 0.800, 1085.280],
    ["met5", 0.800, 1112.480],
    ["met5", 0.800, 1139.680],
    ["met5", 0.800, 1166.880],
    ["met5", 0.800, 1194.080],
    ["met5", 0.800, 1221.280],
    ["met5", 0.800, 1248.480],
    ["met5", 0.800, 1275.680],
    ["met5", 0.800, 1302.880],
    ["met5", 0.800, 1330.080],
    ["met5", 0.800, 1357.280],
    ["met5", 0.800, 1384.480],
    ["met5", 0.800, 1411.680],
    ["met5", 0.800, 1438.880],
    ["met5", 0.800, 1466.080],
    ["met5", 0.800, 1493.280],
    ["met5", 0.800, 1520.480],
    ["met5", 0.800, 1547.680],
    ["met5", 0.800, 1574.880],
    ["met5", 0.800, 1602.080],
    ["met5", 0.800, 1629.280],
    ["met5", 0.800, 1656.480],
    ["met5", 0.800, 1683.680],
    ["met5", 0.800, 1710.880],
    ["met5", 0.800, 1738.080],
    ["met5", 0.800, 1765.280],
    ["met5", 0.800, 1792.480],
    ["met5", 0.800, 1819.680],
    ["met5", 0.800, 1846.880],
    ["met5", 0.800, 1874.080],
    ["met5", 0.800, 1901.280],
    ["met5", 0.800, 1928.480],
    ["met5", 0.800, 1955.680],
    ["met5", 0.800, 1982.880],
    ["met5", 0.800, 2010.080],
    ["met5", 3244.500, 24.480],
    ["met5", 3244.500, 51.680],
    ["met5", 3244.500, 78.880],
    ["met5", 3244.500, 106.080],
    ["met5", 3244.500, 133.280],
    ["met5", 3244.500, 160.480],
    ["met5", 3244.500, 187.680],
    ["met5", 3244.500, 214.880],
    ["met5", 3244.500, 242.080],
    ["met5", 3244.500, 269.280],
    ["met5", 3244.500, 296.480],
    ["met5", 3244.500, 323.680],
    ["met5", 3244.500, 350.880],
    ["met5", 3244.500, 378.080],
    ["met5", 3244.500, 405.280],
    ["met5", 3244.500, 432.480],
    ["met5", 3244.500, 459.680],
    ["met5", 3244.500, 486.880],
    ["met5", 3244.500, 514.080],
    ["met5", 3244.500, 541.280],
    ["met5", 3244.500, 568.480],
    ["met5", 3244.500, 595.680],
    ["met5", 3244.500, 622.880],
    ["met5", 3244.500, 650.080],
    ["met5", 3244.500, 677.280],
    ["met5", 3244.500, 704.480],
    ["met5", 3244.500, 731.680],
    ["met5", 3244.500, 758.880],
    ["met5", 3244.500, 786.080],
    ["met5", 3244.500, 813.280],
    ["met5", 3244.500, 840.480],
    ["met5", 3244.500, 867.680],
    ["met5", 3244.500, 894.880],
    ["met5", 3244.500, 922.080],
    ["met5", 3244.500, 949.280],
    ["met5", 3244.500, 976.480],
    ["met5", 3244.500, 1003.680],
    ["met5", 3244.500, 1030.880],
    ["met5", 3244.500, 1058.080],
    ["met5", 3244.500, 1085.280],
    ["met5", 3244.500, 1112.480],
    ["met5", 3244.500, 1139.680],
    ["met5", 3244.500, 1166.880],
    ["met5", 3244.500, 1194.080],
    ["met5", 3244.500, 1221.280],
    ["met5", 3244.500, 1248.480],
    ["met5", 3244.500, 1275.680],
    ["met5", 3244.500, 1302.880],
    ["met5", 3244.500, 1330.080],
    ["met5", 3244.500, 1357.280],
    ["met5", 3244.500, 1384.480],
    ["met5", 3244.500, 1411.680],
    ["met5", 3244.500, 1438.880],
    ["met5", 3244.500, 1466.080],
    ["met5", 3244.500, 1493.280],
    ["met5", 3244.500, 1520.480],
    ["met5", 3244.500, 1547.680],
    ["met5", 3244.500, 1574.880],
    ["met5", 3244.500, 1602.080],
    ["met5", 3244.500, 1629.280],
    ["met5", 3244.500, 1656.480],
    ["met5", 3244.500, 1683.680],
    ["met5", 3244.500, 1710.880],
    ["met5", 3244.500, 1738.080],
    ["met5", 3244.500, 1765.280],
    ["met5", 3244.500, 1792.480],
    ["met5", 3244.500, 1819.680],
    ["met5", 3244.500, 1846.880],
    ["met5", 3244.500, 1874.080],
    ["met5", 3244.500, 1901.280],
    ["met5", 3244.500, 1928.480],
    ["met5", 3244.500, 1955.680],
    ["met5", 3244.500, 1982.880],
    ["met5", 3244.500, 2010.080],
]
