include = ["signoff/tsumebite_iommu.limits.toml", "signoff/tsumebite_iommu.sources.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/impl/1_synth.v"
odb = "build/impl/9_final.odb"
gds = "build/impl/9_final.gds"

# Trimmed technology first, then the kit's cell views
[platform]
lef = [
  "build/kit/asap7_tech_trimmed.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# Crossings between the clocks, as the specification's crossing table gives them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q_reg"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_cfg_req_reg", "u_ahb_regs.core_inv_req_reg", "u_ahb_regs.core_snap_req_reg", "u_core_config.core_cfg_ack_reg", "u_core_config.core_inv_ack_reg", "u_core_config.core_ready_reg", "u_core_config.core_snap_ack_reg"]
reason = "four-phase request and acknowledge levels of the configuration, invalidation and counter-snapshot handshakes, and the core-ready level, each on a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_regs.core_ahb_alive_reg", "u_core_config.core_alive_reg"]
reason = "alive levels that tell each side that the other is out of reset, each on a two-flop synchronizer and read only through it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.core_cfg_data[*]_reg"]
to = ["u_core_config.cfg_ctx_base[*]_reg", "u_core_config.cfg_enable_reg"]
reason = "configuration words held stable while the synchronized configuration request is high, loaded only on its rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.core_inv_data[*]_reg"]
to = ["u_core_config.inv_asid[*]_reg", "u_core_config.inv_page[*]_reg", "u_core_config.inv_pasid[*]_reg", "u_core_config.inv_pv_reg", "u_core_config.inv_rid[*]_reg", "u_core_config.inv_type[*]_reg"]
reason = "invalidation arguments held stable while the synchronized invalidation request is high, loaded only on its rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.core_snap_data[*]_reg"]
to = ["u_ahb_regs.ahb_hrdata[*]_reg"]
reason = "counter snapshot copied before the acknowledge rises and held until the request falls; read only after the synchronized acknowledge"

# Ports that the implementation holds constant or never reads
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "table and context reads are aligned to 8 bytes"

[[allow]]
what = "constant_output"
names = ["axi_arid[4]"]
reason = "the read ID is the walk entry index, below 16 at WALKS = 12"

[[allow]]
what = "constant_output"
names = ["axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a table read is one beat and a context read two, so only bit 0 of the burst length varies"

[[allow]]
what = "constant_output"
names = ["prq_data[108]", "prq_data[109]", "prq_data[110]", "prq_data[111]", "prq_data[112]", "prq_data[113]", "prq_data[114]", "prq_data[115]", "prq_data[116]", "prq_data[117]", "prq_data[118]", "prq_data[119]", "prq_data[120]", "prq_data[121]", "prq_data[122]", "prq_data[123]", "prq_data[124]", "prq_data[125]", "prq_data[126]", "prq_data[127]"]
reason = "reserved bits of the page request message, sent as zero"

[[allow]]
what = "unread_input"
names = ["prs_data[42]", "prs_data[43]", "prs_data[44]", "prs_data[45]", "prs_data[46]", "prs_data[47]", "prs_data[48]", "prs_data[49]", "prs_data[50]", "prs_data[51]", "prs_data[52]", "prs_data[53]", "prs_data[54]", "prs_data[55]", "prs_data[56]", "prs_data[57]", "prs_data[58]", "prs_data[59]", "prs_data[60]", "prs_data[61]", "prs_data[62]", "prs_data[63]"]
reason = "reserved bits of the page response message, ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave needs only bit 1 to tell a transfer (NONSEQ or SEQ) from IDLE or BUSY"
