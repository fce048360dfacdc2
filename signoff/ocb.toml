include = ["signoff/ocb.limits.toml", "signoff/ocb.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ocb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ocb/base/6_final.odb"
gds = "build/flow/results/asap7/ocb/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/ocb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ocb_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "synchroniser"
from = ["gen_link*.u_ingress.hdr_wptr_gray*", "gen_link*.u_ingress.data_wptr_gray*"]
reason = "Gray write pointers, one bit changes per lclk cycle"

[[crossing]]
scheme = "synchroniser"
from = ["gen_link*.u_stage.hdr_rptr_gray*", "gen_link*.u_stage.hdr_read*", "gen_link*.u_stage.data_rptr_gray*", "gen_link*.u_stage.slot_read*"]
reason = "Gray read pointers, one bit changes per clk_core cycle; synthesis merges the top Gray bit with the top bit of the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["gen_link*.u_stage.core_clr*", "gen_link*.u_stage.u_link_clr_sync.stage2_n_q*", "gen_link*.u_ingress.link_clr*", "gen_link*.u_ingress.u_core_clr_sync.stage2_n_q*"]
reason = "clear levels and their acknowledges, held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["gen_link*.u_cfg_hs.request_q*", "gen_link*.u_cfg_hs.acknowledge_q*"]
reason = "four-phase request and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["gen_link*.u_cfg_hs.forward_q*", "gen_link*.u_cfg_hs.back_q*"]
reason = "held while the request or acknowledge is high and captured after its synchronized copy"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["lrst0_n", "lrst1_n", "lrst2_n", "lrst3_n"]
reason = "test_mode bypasses the link reset synchronizers, and the link resets are held during scan shift"

[[crossing]]
scheme = "reset"
from = ["lrst0_n", "lrst1_n", "lrst2_n", "lrst3_n"]
reason = "link resets are asserted asynchronously and released through ocb_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "zero-wait-state slave that never errs: HREADYOUT is always high and HRESP always OKAY (interface document, AHB-Lite slave)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hsize*", "ahb_htrans[0]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only address bits 7:2 select a register, HSIZE is ignored since every access is a whole word, HTRANS[0] does not tell NONSEQ from SEQ here, and no register field lies above bit 14 of the write data (interface document, AHB-Lite slave and Registers)"
