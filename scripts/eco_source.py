#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_source.py : design file of a change's patched sources
# -----------------------------------------------------------------------------
# Run as: python3 scripts/eco_source.py SOURCE_DIR OUTPUT_JSON
#
# SOURCE_DIR holds a copy of rtl/, tb/, model/, tests/ and design.json with
# the changes applied. The sign-off command reads every path from the
# project's root, so the copy's design file is written again with the folder
# in front of each source, bench file, data folder and the model, and the
# bench's case loader is pointed at the copy's own case files.
import json
import sys

CASE_FOLDER = '"tests/cases/"'


def fail(text):
    print("eco_source: %s" % text)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_source.py SOURCE_DIR OUTPUT_JSON")
    source, output = sys.argv[1].rstrip("/"), sys.argv[2]

    with open(source + "/design.json") as stream:
        design = json.load(stream)

    # Paths into the copy
    def moved(paths):
        return ["%s/%s" % (source, path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["model"] = "%s/%s" % (source, design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = moved(bench[key])

    # Case loader of the copy's bench
    loader = source + "/tb/case_files.sv"
    with open(loader) as stream:
        text = stream.read()
    if text.count(CASE_FOLDER) != 1:
        fail("%s names %s %d times, expected once" % (loader, CASE_FOLDER, text.count(CASE_FOLDER)))
    text = text.replace(CASE_FOLDER, '"%s/tests/cases/"' % source)
    with open(loader, "w") as stream:
        stream.write(text)

    with open(output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print("eco_source: %s written, %d RTL files, bench cases in %s/tests/cases"
          % (output, len(design["files"]), source))


if __name__ == "__main__":
    main()
