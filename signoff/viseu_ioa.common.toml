[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL carries the scan ports with outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree branch to another"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are outside pins, asynchronous to the clock they reset, and pass a two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["flit_tx_data[391]", "flit_tx_data[392]", "flit_tx_data[393]", "flit_tx_data[394]", "flit_tx_data[395]", "flit_tx_data[396]", "flit_tx_data[397]", "flit_tx_data[398]", "flit_tx_data[399]", "flit_tx_data[400]", "flit_tx_data[401]", "flit_tx_data[402]", "flit_tx_data[403]", "flit_tx_data[404]", "flit_tx_data[405]", "flit_tx_data[406]", "flit_tx_data[407]", "flit_tx_data[408]", "flit_tx_data[409]", "flit_tx_data[410]", "flit_tx_data[411]", "flit_tx_data[412]", "flit_tx_data[413]", "flit_tx_data[414]", "flit_tx_data[415]", "flit_tx_data[416]", "flit_tx_data[417]", "flit_tx_data[418]", "flit_tx_data[419]", "flit_tx_data[420]", "flit_tx_data[421]", "flit_tx_data[422]", "flit_tx_data[423]", "flit_tx_data[424]", "flit_tx_data[425]", "flit_tx_data[426]", "flit_tx_data[427]", "flit_tx_data[428]", "flit_tx_data[429]", "flit_tx_data[430]", "flit_tx_data[431]", "flit_tx_data[432]", "flit_tx_data[433]", "flit_tx_data[434]", "flit_tx_data[435]", "flit_tx_data[436]", "flit_tx_data[437]", "flit_tx_data[438]", "flit_tx_data[439]", "flit_tx_data[440]", "flit_tx_data[441]", "flit_tx_data[442]", "flit_tx_data[443]", "flit_tx_data[444]", "flit_tx_data[445]", "flit_tx_data[446]", "flit_tx_data[447]", "flit_tx_data[448]", "flit_tx_data[449]", "flit_tx_data[450]", "flit_tx_data[451]", "flit_tx_data[452]", "flit_tx_data[453]", "flit_tx_data[454]", "flit_tx_data[455]", "flit_tx_data[456]", "flit_tx_data[457]", "flit_tx_data[458]", "flit_tx_data[459]", "flit_tx_data[460]", "flit_tx_data[461]", "flit_tx_data[462]", "flit_tx_data[463]", "flit_tx_data[464]", "flit_tx_data[465]", "flit_tx_data[466]", "flit_tx_data[467]", "flit_tx_data[468]", "flit_tx_data[469]", "flit_tx_data[470]", "flit_tx_data[471]", "flit_tx_data[472]", "flit_tx_data[473]", "flit_tx_data[474]", "flit_tx_data[475]", "flit_tx_data[476]", "flit_tx_data[477]", "flit_tx_data[478]", "flit_tx_data[479]", "flit_tx_data[480]", "flit_tx_data[481]", "flit_tx_data[482]", "flit_tx_data[483]", "flit_tx_data[484]", "flit_tx_data[485]", "flit_tx_data[486]", "flit_tx_data[487]", "flit_tx_data[488]", "flit_tx_data[489]", "flit_tx_data[490]", "flit_tx_data[491]", "flit_tx_data[492]", "flit_tx_data[493]", "flit_tx_data[494]", "flit_tx_data[495]"]
reason = "reserved flit bits 495:391 are sent as zero (interface note, Flit format)"

[[allow]]
what = "constant_output"
names = ["sb_tx_data[8]", "sb_tx_data[9]", "sb_tx_data[10]", "sb_tx_data[11]", "sb_tx_data[12]", "sb_tx_data[13]", "sb_tx_data[14]", "sb_tx_data[15]", "sb_tx_data[16]", "sb_tx_data[17]", "sb_tx_data[18]", "sb_tx_data[19]", "sb_tx_data[20]", "sb_tx_data[21]", "sb_tx_data[22]", "sb_tx_data[23]", "sb_tx_data[24]", "sb_tx_data[25]", "sb_tx_data[26]", "sb_tx_data[27]"]
reason = "sideband word bits 27:8 are sent as zero (interface note, Sideband messages)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 11, and counters clear on any write"

[[allow]]
what = "unread_input"
names = ["sb_rx_data[8]", "sb_rx_data[9]", "sb_rx_data[10]", "sb_rx_data[11]", "sb_rx_data[12]", "sb_rx_data[13]", "sb_rx_data[14]", "sb_rx_data[15]", "sb_rx_data[16]", "sb_rx_data[17]", "sb_rx_data[18]", "sb_rx_data[19]", "sb_rx_data[20]", "sb_rx_data[21]", "sb_rx_data[22]", "sb_rx_data[23]", "sb_rx_data[24]", "sb_rx_data[25]", "sb_rx_data[26]", "sb_rx_data[27]"]
reason = "sideband word bits 27:8 are ignored on receipt (interface note, Sideband messages)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge registers its response one cycle after psel, which is the access phase, so penable adds nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apb_request", "u_apb_regs.core_acknowledge", "u_apb_regs.core_ready"]
reason = "the four-phase request and acknowledge levels and the core-domain ready level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.apb_address", "u_apb_regs.apb_write", "u_apb_regs.apb_write_data"]
reason = "access fields held by the APB side while the request is high; the core domain uses them only in the cycle its synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_read_data", "u_apb_regs.core_error"]
reason = "read data and error change only in the core cycle that performs an access, and a core reset keeps them; the APB side takes them only when its synchronized acknowledge of that access ends it"

# BENCH RUNS BEYOND THE DESIGN'S TWELVE
# The design description holds twelve runs, the most it may have. These runs of the same
# bench check the rules of naks, duplicate answers, a lowered replay timeout and the APB
# error across a core reset. Sign-off's coverage and mutants checks run them, and its bench
# and gatesim checks run the twelve only, so make bench and make bench-four-state run all
# sixteen.
[[extra_bench]]
top = "viseu_ioa_tb"
files = ["tb/ioa_bench_pkg.sv", "tb/ioa_peer_pkg.sv", "tb/ioa_ring_pkg.sv", "tb/viseu_ioa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=nak_once", "+test=duplicate_answer", "+test=timeout_lowered", "+test=reset_error_sweep"]

# PLANTED FAULTS
# Each of the first six brings back the fault of a serious review finding in the RTL (design
# review, review table), and the bench case written for that finding must catch it.
[[fault]]
name = "r1_release_on_ack"
patch = "tests/cases/r1_release_on_ack.patch"
fails = "bench"

[[fault]]
name = "r4_no_idle_ack"
patch = "tests/cases/r4_no_idle_ack.patch"
fails = "bench"

[[fault]]
name = "r5_first_egress_credit_dropped"
patch = "tests/cases/r5_first_egress_credit_dropped.patch"
fails = "bench"

[[fault]]
name = "c1_stale_counts_replayed"
patch = "tests/cases/c1_stale_counts_replayed.patch"
fails = "bench"

[[fault]]
name = "c4_clear_releases_unsent"
patch = "tests/cases/c4_clear_releases_unsent.patch"
fails = "bench"

[[fault]]
name = "c6_snoop_allocation_pointer"
patch = "tests/cases/c6_snoop_allocation_pointer.patch"
fails = "bench"

# Each of these brings back 1.0's form of one change of release 1.1.
[[fault]]
name = "eco1_window_gate_removed"
patch = "tests/cases/eco1_window_gate_removed.patch"
fails = "bench"

# The port register must take link_up's next state only at sideband edges. The assertion
# in flit_packer.v sees the port differ from out_valid and link_up.
[[fault]]
name = "eco1_valid_every_flit_edge"
patch = "tests/cases/eco1_valid_every_flit_edge.patch"
fails = "bench"

# Each of these brings back release 2.0's form of one change of release 2.1, and the bench
# case written for the change must catch it.
[[fault]]
name = "divided_reset_registered"
patch = "tests/cases/divided_reset_registered.patch"
fails = "bench"

[[fault]]
name = "sideband_hold_until_aligned"
patch = "tests/cases/sideband_hold_until_aligned.patch"
fails = "bench"

[[fault]]
name = "q2_count_judged_own_window"
patch = "tests/cases/q2_count_judged_own_window.patch"
fails = "bench"

# Each of these brings back release 3.0's form of one fix of releases 2.2 and 3.1. The bench
# run written for the fix is one of the extra runs, which sign-off's bench check does not
# run, so the project's own bench in make bench must fail that run.
[[fault]]
name = "nak_cleared_on_departure"
patch = "tests/cases/nak_cleared_on_departure.patch"
command = "make bench"
says = "test=nak_once                FAIL"

[[fault]]
name = "ack_only_cleared_on_departure"
patch = "tests/cases/ack_only_cleared_on_departure.patch"
command = "make bench"
says = "test=duplicate_answer        FAIL"

[[fault]]
name = "replay_timeout_equal"
patch = "tests/cases/replay_timeout_equal.patch"
command = "make bench"
says = "test=timeout_lowered         FAIL"

[[fault]]
name = "core_error_reset"
patch = "tests/cases/core_error_reset.patch"
command = "make bench"
says = "test=reset_error_sweep       FAIL"
