# COVERAGE EXCLUSIONS

[[coverage.exclude]]
module = "apb_if"
text = ["end else if (~ack_seen) begin"]
reason = "At the specified clock periods the acknowledge of a transfer is seen low within three APB cycles of PREADY, before the access phase of the next transfer reaches this test, and back-to-back transfers in the apb run confirm it."

[[coverage.exclude]]
module = "demod_dp"
text = ["if (rewind_age != 4'hf) begin"]
reason = "The peak test and the rewind read sit at fixed phases 62 and 63 of every slot, so the derotator starts four cycles after peak_event and the age never reaches 15."

[[coverage.exclude]]
module = "frame_seq"
text = ["end else if (~(&cycle_count)) begin"]
reason = "The counter runs only while a schedule is busy, and every schedule ends with eng_done 2,172 cycles after frame_start, far below the saturation value of 65,535."
