"""Clock tree report whose constraints run clk_core at 500 MHz"""

import re
import shutil
import sys
from pathlib import Path

CLOCK = "clk_core"
PERIOD_NS = 2.0

report, target = Path(sys.argv[1]), Path(sys.argv[2])
constraints = report.with_suffix(".sdc")
if not constraints.exists():
    sys.exit(f"{constraints} is missing")

# Copy the report and give its constraints a shorter period for the clock
shutil.copyfile(report, target)
pattern = re.compile(rf"^(create_clock\s+-name\s+{CLOCK}\s+-period\s+)\S+", re.MULTILINE)
text, count = pattern.subn(rf"\g<1>{PERIOD_NS:.4f}", constraints.read_text())
if count != 1:
    sys.exit(f"{constraints} has {count} create_clock lines for {CLOCK}")
target.with_suffix(".sdc").write_text(text)
print(f"set {CLOCK} to a period of {PERIOD_NS} ns in {target.with_suffix('.sdc')}")
