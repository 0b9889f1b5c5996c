# Sign-off configuration of the flat block khojak_pcg, 1.175 GHz grade (851 ps)
include = "signoff/khojak_pcg.limits.toml"
design = "design.json"

[files]
synth = "build/khojak_pcg/synth/khojak_pcg.v"
def = "build/khojak_pcg/final/khojak_pcg.def"
gds = "build/khojak_pcg/final/khojak_pcg.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1175.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan is stitched in layout; functional checks hold scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so scan_out is tied low in the RTL"

# Coverage points that no input reaches. An exclusion matches a line's text, so
# the reached arm of the same if is left out as well.
[[coverage.exclude]]
module = "fp32_div"
text = ["else if (quotient_inf)", "else if (quotient_zero)"]
reason = "The block's one divider, in pcg_dot_divide, starts only on alpha_start or beta_start, and both need finite, nonzero operands. p . q must pass ~sum_top and ~sum_zero, a new r . z must pass ~sum_top and lie above the threshold, and delta is an r . z that passed the same tests before a go. All of them come from the dot adder, which flushes to zero and never returns a subnormal, so no operand has an exponent field of 0 or 255, and the zeros that a reset leaves in the operand registers take the NaN arm. The divider's unit testbench reaches both arms (one by +0, infinity by finite, +0 by finite, finite by infinity)."

[[coverage.exclude]]
module = "pcg_list_walker"
text = ["if (push & (word_count == 2'd2))"]
reason = "read_request stays low while word_count + in_flight is two, and a word returns (push) only for a read counted in in_flight, so no word arrives while two are queued. The last grant of a pass returns long before the next restart clears in_flight. The else arm is reached, and goes with the text."

[[coverage.exclude]]
module = "pcg_list_walker"
text = ["else if (push)"]
reason = "The text is on two lines. On the first, both arms need a pop with fewer than two words queued. A pop needs observation[1:0] == 3, so pops come at least four advances apart, while the refill asked for in the cycle after a pop is granted in that cycle and pushed two cycles later, so every pop finds word_count == 2. The scatter walker's refill is never held back there, because the gather walker asks only in the cycle after its own pop and in the two cycles after a restart, long before the first scatter. On the second line, the else arm needs clk_words to tick with neither push nor pop, which happens only while scan_en holds the clock gate open, and every functional run keeps scan_en low. The if arm of that line is reached and is left out only because it shares the text."

[[coverage.exclude]]
module = "pcg_sequencer"
text = ["if (~v0_busy_next & ~v1_busy_next) begin"]
reason = "PH_CURVATURE starts from PH_DRAIN only when vector_idle, which includes x_busy, and it issues nothing but curvature dot jobs, whose OP_DOT rows go to the dot unit alone. The x engine starts only on x_clear_start and x_update_start, which come in other phases, so neither vector port turns busy during the curvature loop. The if arm is reached, and goes with the text."

[[coverage.exclude]]
module = "pcg_sequencer"
text = ["if (operands_empty & lanes_idle & vector_idle & ~x_busy) begin"]
reason = "Every stop is decided after the last dot row of the solve's last issued job, so by PH_FINISH the operand stage, the lanes and the vector unit have nothing left to do but a possible x update. PH_DIRECTION waits for x_busy to fall, so a stop in PH_WAIT_ALPHA finds no x update, and in PH_WAIT_DELTA the x clear of C cycles ended long before. For a stop in PH_WAIT_BETA, the x update started with the residual step and takes eight cycles a camera, while the residual jobs (at least three cycles apart), the six precondition row jobs a camera, which wait for every r to be written, and the r . z dot all come before the stop, so x_busy has already fallen. The if arm is reached, and goes with the text."

[[coverage.exclude]]
module = "pcg_sequencer"
text = ["default: begin"]
reason = "phase is reset to PH_IDLE and loaded only with the eighteen PH_ codes 0 to 17, so codes 18 to 31 never occur. The issue decision's default has the same text and is reached in every run, by the phases that issue nothing."

[[coverage.exclude]]
module = "pcg_sram_coupling"
text = ["default: field_next = 192'd0;"]
reason = "Part 0 of a triad is read only for slots 0 and 1, because the sequencer sets its chip enable from bit 0 of slot_parts, which is set only for those slots, and loads coupling_slot on the same issue. read_slot loads only on a read, so in part 0 it is never 2 or 3. The default of part 2 has the same text and is reached with read_slot at its reset value of 0. The ports unit testbench reads part 0 with slots 2 and 3 and checks the zero field."
