#!/usr/bin/env python3
import re
import sys

# A copy of a good abstract with pin ld_ready moved 1 um east and an M4 obstruction added at (10, 10), far
# from any ECO wire; the abstract comparison must report both.
text = open(sys.argv[1]).read()
text, moved = re.subn(r"(  PIN ld_ready\n.*?RECT +)(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 1.0:.3f}",
                      text, count=1, flags=re.S)
obstruction = text.index("  OBS\n")
layer = text.index("    LAYER M4 ;\n", obstruction) + len("    LAYER M4 ;\n")
text = text[:layer] + "     RECT  10.0 10.0 11.0 11.0 ;\n" + text[layer:]
if moved != 1:
    sys.exit(f"{sys.argv[1]}: no pin ld_ready to move")
open(sys.argv[2], "w").write(text)
