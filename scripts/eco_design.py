"""Write the design description of the patched copy: the same runs and settings, with every source path under the copy."""
import json
import sys

source = sys.argv[1]
design = json.load(sys.stdin)


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
json.dump(design, sys.stdout, indent=2)
print()
