# Crossbar that pushes every word into its queue a second time, one cycle later

import sys

text = open(sys.argv[1]).read()

# Split each push into the slice's own push and its repeat
own = "      assign push[s][k] = in_valid[s] && (in_bank[s][1:0] == 2'(k));\n"
if own not in text:
    sys.exit("case: push assignment not found")
text = text.replace(own, own.replace("push[s][k]", "first_push[s][k]"))
text = text.replace("  logic [3:0][3:0]  push;\n", """  logic [3:0][3:0]  push;
  logic [3:0][3:0]  first_push;
  logic [3:0][3:0]  repeat_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_push <= '0;
    end else begin
      repeat_push <= first_push;
    end
  end

  assign push = first_push | repeat_push;
""")
open(sys.argv[2], "w").write(text)
print("case: every crossbar push repeats one cycle later")
