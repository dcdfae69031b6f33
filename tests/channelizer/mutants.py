import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "chan", "mutants")
UNITS = ["frame_seq.v", "pfb_filter.v", "pfb_fft.v"]

# Each edit must make the testbench fail.
MUTANTS = [
    ("twiddle_entry", "pfb_fft.v",
     "4'd5:    twiddle = {16'sd9102,", "4'd5:    twiddle = {16'sd9103,"),
    ("bin_bit_reversal", "pfb_fft.v",
     "bin_addr[0], bin_addr[1], bin_addr[2]", "bin_addr[1], bin_addr[0], bin_addr[2]"),
    ("bin_half", "pfb_fft.v",
     "next_addr = {~half, bin_addr[0]", "next_addr = {half, bin_addr[0]"),
    ("no_stall", "pfb_fft.v",
     "wire        advance    = running & ~bin_rd;", "wire        advance    = running;"),
    ("sweep_half", "pfb_fft.v",
     "next_addr = sweep_addr[5:0];", "next_addr = {1'b0, sweep_addr[4:0]};"),
    ("branch_write_on_bin", "pfb_fft.v",
     "wire        branch_write = branch_pending & ~bin_rd & ~sweep_active;",
     "wire        branch_write = branch_pending & ~sweep_active;"),
    ("twiddle_sign", "pfb_fft.v",
     "{43'd0, ~phase[1]}", "{43'd0, phase[1]}"),
    ("coef_block", "pfb_filter.v",
     "coef_ram_men <= (window_active | coef_issue) & ~coef_block;",
     "coef_ram_men <= window_active | coef_issue;"),
    ("coef_busy", "pfb_filter.v",
     "end else if (~coef_req) begin", "end else begin"),
    ("read_spacing", "pfb_filter.v",
     "fifo_valid & ~read_last &", "fifo_valid &"),
    ("discard_write", "pfb_filter.v",
     "assign sample_write = fifo_read & cfg_run;", "assign sample_write = fifo_read;"),
    ("tap_order", "pfb_filter.v",
     "dl_ram_addr <= newest - coef_index;", "dl_ram_addr <= newest - coef_index - 9'd1;"),
    ("overflow_marker", "pfb_filter.v",
     "overflow_event <= fifo_read & fifo_data[28];", "overflow_event <= fifo_read & fifo_data[27];"),
    ("first_schedule", "frame_seq.v",
     "schedule_busy <= first_started;", "schedule_busy <= 1'b1;"),
    ("overrun_same_cycle", "frame_seq.v",
     "(frame_ready | (schedule_busy & ~eng_done))", "(frame_ready | schedule_busy)"),
    ("run_gate", "frame_seq.v",
     "frame_ready & ~schedule_busy & cfg_run;", "frame_ready & ~schedule_busy;"),
    ("frame_cycles_clear", "frame_seq.v",
     "enable      (frame_cycles_clear | record),", "enable      (record),"),
    ("sweep_length", "frame_seq.v",
     "sweep_addr == 9'd511", "sweep_addr == 9'd510"),
]


def main():
    survivors = 0
    for name, unit, before, after in MUTANTS:
        folder = os.path.join(BUILD, name)
        os.makedirs(folder, exist_ok=True)
        for file_name in UNITS:
            shutil.copy(os.path.join(ROOT, "rtl", file_name), folder)
        path = os.path.join(folder, unit)
        with open(path) as handle:
            text = handle.read()
        if text.count(before) != 1:
            print("%-20s edit not found once in %s" % (name, unit))
            survivors += 1
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(before, after))
        environment = dict(os.environ, RTL=folder)
        with open(os.path.join(folder, "run.log"), "w") as log:
            result = subprocess.run([os.path.join(ROOT, "tests", "channelizer", "run.sh")],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment)
        with open(os.path.join(folder, "run.log")) as log:
            lines = log.read().splitlines()
        built = any(line.startswith("BENCH") for line in lines)
        caught = result.returncode != 0 and built
        errors = sum(1 for line in lines if line.startswith("ERROR"))
        if not built:
            verdict = "did not build"
            survivors += 1
        elif caught:
            verdict = "caught, %d errors" % errors
        else:
            verdict = "SURVIVED"
            survivors += 1
        print("%-20s %s" % (name, verdict))
    print("%d of %d mutants caught" % (len(MUTANTS) - survivors, len(MUTANTS)))
    sys.exit(1 if survivors else 0)


if __name__ == "__main__":
    main()
