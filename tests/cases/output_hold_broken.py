# Slice whose lanes report each output twice and whose newest tap drifts during the history schedule

import sys

output_in, fir_in, out_dir = sys.argv[1:4]

# Repeat every lane_done two cycles later
text = open(output_in).read()
head, body = text.split(");\n", 1)
if "lane_done" not in body:
    sys.exit("case: lane_done not used")
body = body.replace("lane_done", "done_twice")
body = """
  logic        done_twice;
  logic [1:0]  done_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= 2'd0;
    end else begin
      done_delay <= {done_delay[0], lane_done};
    end
  end

  assign done_twice = lane_done | done_delay[1];
""" + body
text = head + ");\n" + body
open(f"{out_dir}/slice_output.sv", "w").write(text)

# Step the newest tap on every cycle of the schedule
text = open(fir_in).read()
load = "    if (start) begin\n      newest <= taken_data;\n    end\n"
if load not in text:
    sys.exit("case: newest tap load not found")
text = text.replace(load, load.replace("    end\n", "    end else if (access_active) begin\n      newest <= newest + 32'd1;\n    end\n"))
open(f"{out_dir}/slice_fir_ctrl.sv", "w").write(text)
print("case: each output reported twice, newest tap stepping during the schedule")
