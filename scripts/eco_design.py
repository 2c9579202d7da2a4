"""design.json of a patched copy, with its paths from the project's root."""

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())

design["files"] = [str(copy / name) for name in design["files"]]
design["inc"] = [str(copy / name) for name in design["inc"]]

bench = design["bench"]
bench["files"] = [str(copy / name) for name in bench["files"]]
bench["inc"] = [str(copy / name) for name in bench["inc"]]
bench["data"] = [str(copy / name) for name in bench["data"]]

# the bench reads its cases from the copy
cases = copy / "tests" / "cases"
bench["plusargs"] = ["%s +cases=%s" % (arguments, cases) for arguments in bench["plusargs"]]

(copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
