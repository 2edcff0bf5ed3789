import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as lef:
    text = lef.read()

# M3 LEFT OPEN
text, count = re.subn(r"    LAYER M3 ;\n(      RECT [^\n]*\n)+", "", text)
assert count == 1, "no M3 obstruction to remove"

# VDD PIN DROPPED
text, count = re.subn(r"  PIN VDD\n.*?  END VDD\n", "", text, flags=re.S)
assert count == 1, "no VDD pin to remove"

# SIGNAL PIN ON M8
pin = re.search(r"  PIN n_valid\n.*?  END n_valid\n", text, flags=re.S).group(0)
text = text.replace(pin, pin.replace("LAYER M5 ;", "LAYER M8 ;"))

# M7 OBSTRUCTION IN THE MIDDLE BAND
width = float(re.search(r"SIZE (\S+) BY", text).group(1))
middle = width / 2
text = text.replace("  OBS\n", f"  OBS\n    LAYER M7 ;\n      RECT {middle - 1:.3f} 10 {middle + 1:.3f} 20 ;\n", 1)

with open(target, "w") as lef:
    lef.write(text)
