include = "signoff/sce.limits.toml"
design = "design.json"

# gate-level simulation, proofs and the decks take several times the default
# time-outs on a flat block of 70,000 cells
patience = 3

# the requirement estimates 48,000 cells, and the synthesized netlist may hold
# 1.5 times that, 72,000 (the specification plans the 65,077 of synthesis)
[limits]
size_ratio = 0.75

[files]
synth = "build/flow/results/asap7/sce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sce/eco/6_final.odb"
gds = "build/flow/results/asap7/sce/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sce_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after the floorplan; functional mode holds the scan enable and test mode low"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.done_ack", "u_cfg.done_request", "u_cfg.error_toggle", "u_cfg.flush", "u_cfg.read_ack", "u_cfg.read_request", "u_cfg.start_ack", "u_cfg.start_request", "u_cfg.u_core_reset_flag_sync.q"]
reason = "four-phase handshakes of the start, done and counter read, the core's per-kind error toggles (whose two stages the core-reset flag also clears asynchronously as the pin falls, so that a core reset's change of a toggle is never taken for an error), the flush level, and the core-reset flag as the control logic sees it, which the core waits on after its own reset, each through a two-stage sce_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_cfg.u_core_reset_flag.stage1", "u_cfg.u_core_reset_flag.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the core_clk reset synchronizer, and sets the core-reset flag in the cfg_clk domain, which is released through its own two stages"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.in_width", "u_cfg.in_chunks", "u_cfg.kernel", "u_cfg.stride", "u_cfg.out_rows", "u_cfg.scale", "u_cfg.shift", "u_cfg.threshold"]
to = ["u_cfg.core_in_width", "u_cfg.core_in_chunks", "u_cfg.core_kernel", "u_cfg.core_stride", "u_cfg.core_out_rows", "u_cfg.core_scale", "u_cfg.core_shift", "u_cfg.core_threshold"]
reason = "the layer registers are held while the start request is up, and the core copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.snapshot_cycles", "u_cfg.snapshot_mac_cycles", "u_cfg.snapshot_macs", "u_cfg.snapshot_stalls"]
to = ["u_cfg.cfg_rdata"]
reason = "the counter snapshot is captured on the synchronized read request and held until the control side has taken it on the synchronized acknowledge"

# ports that the register map and the weight format leave unread
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable field above bit 15"

[[allow]]
what = "unread_input"
names = ["s_wgt_tdata[96]", "s_wgt_tdata[97]", "s_wgt_tdata[98]", "s_wgt_tdata[99]", "s_wgt_tdata[100]", "s_wgt_tdata[101]", "s_wgt_tdata[102]", "s_wgt_tdata[103]", "s_wgt_tdata[104]", "s_wgt_tdata[105]", "s_wgt_tdata[106]", "s_wgt_tdata[107]", "s_wgt_tdata[108]", "s_wgt_tdata[109]", "s_wgt_tdata[110]", "s_wgt_tdata[111]", "s_wgt_tdata[112]", "s_wgt_tdata[113]", "s_wgt_tdata[114]", "s_wgt_tdata[115]", "s_wgt_tdata[116]", "s_wgt_tdata[117]", "s_wgt_tdata[118]", "s_wgt_tdata[119]", "s_wgt_tdata[120]", "s_wgt_tdata[121]", "s_wgt_tdata[122]", "s_wgt_tdata[123]", "s_wgt_tdata[124]", "s_wgt_tdata[125]", "s_wgt_tdata[126]", "s_wgt_tdata[127]"]
reason = "bytes 12 to 15 of a weight chunk's first beat carry values 8 to 11, which a weight chunk never keeps (at most eight values, the rest dropped with WGT_OVERFLOW)"
