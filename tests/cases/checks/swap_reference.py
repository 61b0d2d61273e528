# names the apb_clk reference pin for core_clk in a written SDC, in place
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from handoff_reference import pins

path = sys.argv[1]
found = pins(path) or {}
if "core_clk" not in found or "apb_clk" not in found:
    sys.exit("swap_reference: %s names no reference pin for both clocks" % path)
core, apb = min(found["core_clk"]), min(found["apb_clk"])
text = open(path).read()
if core not in text:
    sys.exit("swap_reference: %s does not name %s as written" % (path, core))
text = text.replace(core, apb)
open(path, "w").write(text)
print("swap_reference: core_clk now against %s" % apb)
