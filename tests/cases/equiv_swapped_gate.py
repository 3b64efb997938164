# Netlist with one gate swapped

import sys

text = open(sys.argv[1]).read()
place = text.index(" sg13g2_nand2_1 ")
text = text[:place] + " sg13g2_nor2_1 " + text[place + len(" sg13g2_nand2_1 "):]
open(sys.argv[2], "w").write(text)
print("case: swapped the first nand2 for a nor2")
