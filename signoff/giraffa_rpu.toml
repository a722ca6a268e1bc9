include = "signoff/giraffa_rpu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/giraffa_rpu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/giraffa_rpu/base/6_final.odb"
gds = "build/flow/results/asap7/giraffa_rpu/base/6_final.gds"

# TIMING
[timing]
max_delay_ns = 1.0   # crossing bound in both modes

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
# The kit ships an empty stub for the pose macro and a model that ORs each
# write into the old word, so both are simulated from the project's models.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement, so the RTL ties scan_out low and leaves scan_in unread"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and always answers OKAY (doc/interface.rst, AHB register port)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; START uses hwdata bits 0 and 1 and STATUS bit 8, and no other register is writable (doc/interface.rst, register map)"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_req_q", "u_ahb_regs.start_ack_q", "u_ahb_regs.busy_q", "u_ahb_regs.word_req_q", "u_ahb_regs.word_ack_q", "u_ahb_regs.snap_req_q", "u_ahb_regs.snap_ack_q"]
reason = "the four-phase start, status word and snapshot handshakes and the busy flag each cross as one level into a two-flop rpu_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_tree.port_enable"]
reason = "the compute side's registered reset state crosses into a two-flop rpu_sync, so the fabric side refuses starts while the compute side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.command_q"]
reason = "the start command has no reset and changes only at a launch, when the start request and its synchronized acknowledge are both low, and the compute side takes it on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.word_hold_q"]
reason = "the status word has no reset and loads only while the handshakes are out of reset and the word request and its synchronized acknowledge are both low, so it holds through a compute reset that cuts a request, and the fabric side takes it on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.hold_records_q", "u_ahb_regs.hold_conflicts_q", "u_ahb_regs.hold_saturated_q", "u_ahb_regs.hold_depth_q"]
reason = "the counter snapshot is held from the snapshot request until the fabric side has taken it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snap_clear_q"]
reason = "the snapshot clear bit has no reset and changes only when a request is raised, after the acknowledge of the last one has fallen, and the compute side samples it on the rising edge of the synchronized request"

# HAND-OFF VIEWS
# The abstract and the timing models are committed (make views-commit) and
# must equal the ones that make views has just built.
[[rebuilt]]
committed = "views/giraffa_rpu.lef"
built = "build/views/giraffa_rpu.lef"

[[rebuilt]]
committed = "views/giraffa_rpu_slow.lib"
built = "build/views/giraffa_rpu_slow.lib"

[[rebuilt]]
committed = "views/giraffa_rpu_typical.lib"
built = "build/views/giraffa_rpu_typical.lib"

[[rebuilt]]
committed = "views/giraffa_rpu_fast.lib"
built = "build/views/giraffa_rpu_fast.lib"

# FAULTS IN THE PROJECT'S OWN CHECKS
# Each row plants the input of the check's bad case in the final build and runs
# the check as make signoff does.
[[fault]]
name = "floorplan_bad_database"
build = "bash tests/faults/bad_floorplan.sh"
command = "make check-floorplan STAGE_ODB=build/flow/results/asap7/giraffa_rpu/base/6_final.odb"
says = "FAIL  core aspect ratio"
needs = ["build/flow/results/asap7/giraffa_rpu/base/2_floorplan.odb", "build/flow/results/asap7/giraffa_rpu/base/6_final.odb", "build/flow/results/asap7/giraffa_rpu/base/4_scan_chains.txt"]
release = true

[[fault]]
name = "clocks_1ps_limit"
patch = "tests/faults/clock_skew_1ps.patch"
command = "make check-clocks"
says = "FAIL  clk port registers within 1.0 ps"
needs = ["build/flow/results/asap7/giraffa_rpu/base/6_final.odb", "build/flow/results/asap7/giraffa_rpu/base/6_final.spef"]
release = true

[[fault]]
name = "reset_valid_without_reset"
build = "patch -s -p1 < tests/cases/reset_sim_valid_without_reset.patch"
command = "make check-reset-sim"
says = "UNKNOWN m_axis_tvalid"
release = true

[[fault]]
name = "scan_broken_link"
build = "openroad -exit -no_splash -no_init -threads 1 tests/faults/scan_broken_link.tcl"
command = "make check-scan-sim"
says = "FAIL  chain  5 "
needs = ["build/flow/results/asap7/giraffa_rpu/base/6_final.odb", "build/flow/results/asap7/giraffa_rpu/base/4_scan_chains.txt"]
release = true

[[fault]]
name = "saturation_without_clear"
build = "patch -s -p1 < tests/cases/saturation_without_clear.patch"
command = "make check-saturation"
says = "SATURATION FAIL"
release = true
