# names the apb_clk reference pin for core_clk in a written SDC, in place
import re
import sys

path = sys.argv[1]
text = open(path).read()
pins = {}
for clock, braced, bare in re.findall(r"-clock \[get_clocks \{?([^\]}\s]+)\}?\].*?-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]", text):
    pins.setdefault(clock, braced or bare)
if "core_clk" not in pins or "apb_clk" not in pins:
    sys.exit("swap_reference: %s names no reference pin for both clocks" % path)
text = text.replace(pins["core_clk"], pins["apb_clk"])
open(path, "w").write(text)
print("swap_reference: core_clk now against %s" % pins["apb_clk"])
