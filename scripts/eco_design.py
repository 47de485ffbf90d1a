import json
import sys

# The design description of a patched copy: the project's own, with every source, bench and
# document path taken inside the copy.
if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN COPY OUT")
design_path, copy, out_path = sys.argv[1:]
design = json.load(open(design_path))


def inside(path):
    return f"{copy}/{path}"


design["files"] = [inside(path) for path in design["files"]]
design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])
json.dump(design, open(out_path, "w"), indent=2)
