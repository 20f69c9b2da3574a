#!/usr/bin/env python3
# =============================================================================
# scale_sheet.py : technology LEF with every sheet resistance scaled
# =============================================================================

"""Writes a copy of the technology LEF with each routing layer's sheet
resistance multiplied by a factor. The current shares of the layers stay
as they were, so only the IR drop grows."""

import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
text, count = re.subn(r"(RESISTANCE\s+RPERSQ\s+)(\S+)(\s*;)",
                      lambda found: f"{found.group(1)}{float(found.group(2)) * factor:g}{found.group(3)}", text)
if count == 0:
    sys.exit(f"scale_sheet: no sheet resistance in {source}")
open(target, "w").write(text)
