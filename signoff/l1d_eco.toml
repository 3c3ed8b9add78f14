include = ["signoff/l1d_eco.targets.toml", "signoff/l1d.limits.toml"]
name = "l1d_eco"
design = "design.json"

# The RTL is unchanged, so the synthesized netlist is the base revision's.
[files]
synth = "build/l1d/synth/l1d.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[vars]
base = "build/l1d"
eco = "build/l1d_eco"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/l1d_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_shift.sdc"]

# Changes from the base revision's routed layout
[frozen]
start = "$base/6_final.def"
keep = ["clock_tree", "logic", "ports", "pin_order", "outline"]
reason = "the ECO moves the ACE pins along the south edge in their order and closes the final budgets by sizing and buffering alone, with the clock tree as built"

# Supply feed
# The top level joins each TopMetal2 stripe at the west and east edges, where the
# stripes end. It cannot reach them over the block, whose abstract blocks both top
# metals, so the stripes are fed at their two ends and not along their length.
[power]
sources.VDD = [
  ["TopMetal2", 2.5, 36.34], ["TopMetal2", 2176.7, 36.34],
  ["TopMetal2", 2.5, 136.34], ["TopMetal2", 2176.7, 136.34],
  ["TopMetal2", 2.5, 236.34], ["TopMetal2", 2176.7, 236.34],
  ["TopMetal2", 2.5, 336.34], ["TopMetal2", 2176.7, 336.34],
  ["TopMetal2", 2.5, 436.34], ["TopMetal2", 2176.7, 436.34],
  ["TopMetal2", 2.5, 536.34], ["TopMetal2", 2176.7, 536.34],
  ["TopMetal2", 2.5, 636.34], ["TopMetal2", 2176.7, 636.34],
  ["TopMetal2", 2.5, 736.34], ["TopMetal2", 2176.7, 736.34],
  ["TopMetal2", 2.5, 836.34], ["TopMetal2", 2176.7, 836.34],
  ["TopMetal2", 2.5, 936.34], ["TopMetal2", 2176.7, 936.34],
  ["TopMetal2", 2.5, 1036.34], ["TopMetal2", 2176.7, 1036.34],
  ["TopMetal2", 2.5, 1136.34], ["TopMetal2", 2176.7, 1136.34],
  ["TopMetal2", 2.5, 1236.34], ["TopMetal2", 2176.7, 1236.34],
  ["TopMetal2", 2.5, 1336.34], ["TopMetal2", 2176.7, 1336.34],
]
sources.VSS = [
  ["TopMetal2", 2.5, 86.34], ["TopMetal2", 2176.7, 86.34],
  ["TopMetal2", 2.5, 186.34], ["TopMetal2", 2176.7, 186.34],
  ["TopMetal2", 2.5, 286.34], ["TopMetal2", 2176.7, 286.34],
  ["TopMetal2", 2.5, 386.34], ["TopMetal2", 2176.7, 386.34],
  ["TopMetal2", 2.5, 486.34], ["TopMetal2", 2176.7, 486.34],
  ["TopMetal2", 2.5, 586.34], ["TopMetal2", 2176.7, 586.34],
  ["TopMetal2", 2.5, 686.34], ["TopMetal2", 2176.7, 686.34],
  ["TopMetal2", 2.5, 786.34], ["TopMetal2", 2176.7, 786.34],
  ["TopMetal2", 2.5, 886.34], ["TopMetal2", 2176.7, 886.34],
  ["TopMetal2", 2.5, 986.34], ["TopMetal2", 2176.7, 986.34],
  ["TopMetal2", 2.5, 1086.34], ["TopMetal2", 2176.7, 1086.34],
  ["TopMetal2", 2.5, 1186.34], ["TopMetal2", 2176.7, 1186.34],
  ["TopMetal2", 2.5, 1286.34], ["TopMetal2", 2176.7, 1286.34],
]

# DRC
# The kit's extra rules are left out, as a release leaves them out over 10,000 cells,
# because with them the check takes about an hour on this die.
[decks]
extra_rules = false

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into eight chains during placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch that hands chain 7 from the last clk flip-flop to the ring_clk flip-flops"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.sync_req", "u_ring.sync_ack"]
reason = "four-phase request and acknowledge, each through a two-flop l1d_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.counter_payload", "u_ring.field_payload"]
reason = "payloads are held stable while the request or acknowledge is up, and loaded only after the synchronized handshake"

[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last ring_clk flip-flop of chain 7 drives scan_out[7], which the tester reads only in scan shift"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop l1d_reset_sync of its own domain"

# Constant AXI4 and ACE outputs
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is a four-beat WRAP burst of dwords, cacheable, unprivileged and secure"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wstrb"]
reason = "every write-back is a four-beat INCR burst of whole dwords, cacheable, unprivileged and secure"

# Inputs that the block ignores
[[allow]]
what = "unread_input"
names = ["ld0_req_vaddr[0]", "ld0_req_vaddr[1]", "ld0_req_vaddr[2]", "ld1_req_vaddr[0]", "ld1_req_vaddr[1]", "ld1_req_vaddr[2]", "st_req_vaddr[0]", "st_req_vaddr[1]", "st_req_vaddr[2]"]
reason = "a load returns the whole aligned dword and a store's bytes are chosen by st_req_be, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["ace_acaddr[0]", "ace_acaddr[1]", "ace_acaddr[2]", "ace_acprot"]
reason = "a snoop acts on the whole line and its data start at the dword that acaddr[4:3] names; the protection type does not change a snoop's outcome"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]", "axi_bresp[0]", "axi_bid[1]", "axi_bid[2]"]
reason = "every read is four beats, which the fill entry counts; an error is resp[1]; a write ID is 4 plus the write-back entry, so bid[0] alone names the entry"

# Power on the workload, at most 36.0 mW from release 1.2
[[goal]]
figure = "power_mw"
max = 36.0

# Bench beside the locked one
# Its runs count in coverage and mutants while you work, but a release counts the locked bench alone.
[[extra_bench]]
top = "l1d_extra_tb"
files = ["tests/extra_bench/l1d_extra_tb.sv"]
plusargs = [
  "+test=replacement",
  "+test=miss_slot_reset",
  "+test=fill_error_reuse",
  "+test=wvalid_first",
  "+test=handback_exclusive",
  "+test=four_miss_slots",
  "+test=ring_counter +ring_period_ns=53",
  "+test=writeback_error_order",
  "+test=miss_join",
  "+test=fill_order",
  "+test=ar_rate",
]
timescale = "1ns/1ps"
