"""Copy of the slice constraints with the element inputs' late budget raised by 0.5 ns"""

import pathlib
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
for mode in ("func", "scan"):
    text = (source / f"channel_slice_{mode}.sdc").read_text()
    if mode == "func":
        edited = text.replace("set_input_delay {*}$outside -max 4.0 $ports", "set_input_delay {*}$outside -max 4.5 $ports", 1)
        if edited == text:
            sys.exit("slice_constraints_edited: no element budget to change")
        text = edited
    (target / f"channel_slice_{mode}.sdc").write_text(text)
print(f"slice_constraints_edited: wrote {target} with the element inputs' late budget at 4.5 ns")
