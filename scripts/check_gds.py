"""usage: $PYTHON_EXE scripts/check_gds.py LAYOUT.gds"""

import os
import re
import sys
import xml.etree.ElementTree as element_tree

import klayout.db as db

DROPPED = ("M8", "M9", "V7", "V8")


def kit_layer_numbers(properties_path):
    """GDS layer numbers of the dropped layers, by the kit's layer properties."""
    numbers = {}
    for properties in element_tree.parse(properties_path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match_name = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s", name)
        match_source = re.match(r"\s*(\d+)/(\d+)", source)
        if match_name and match_source and match_name.group(1) in DROPPED:
            numbers.setdefault(match_name.group(1), set()).add(int(match_source.group(1)))
    return numbers


def main():
    results = []

    def verdict(item, ok, detail):
        results.append((ok, "%s %-10s %s" % ("PASS" if ok else "FAIL", item, detail)))

    gds_path = sys.argv[1] if len(sys.argv) > 1 else ""
    properties_path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    try:
        numbers = kit_layer_numbers(properties_path)
        missing = [name for name in DROPPED if name not in numbers]
        if missing:
            raise ValueError("%s names no %s" % (properties_path, " ".join(missing)))
        layout = db.Layout()
        layout.read(gds_path)
        if layout.cells() == 0:
            raise ValueError("%s holds no cell" % gds_path)

        # every datatype of each dropped layer, in every cell
        for name in DROPPED:
            shapes = 0
            datatypes = set()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer not in numbers[name]:
                    continue
                for cell in layout.each_cell():
                    count = cell.shapes(index).size()
                    if count:
                        shapes += count
                        datatypes.add(info.datatype)
            layer_text = "/".join(str(number) for number in sorted(numbers[name]))
            detail = "%d shapes on GDS layer %s" % (shapes, layer_text)
            if datatypes:
                detail += ", datatypes %s" % " ".join(str(datatype) for datatype in sorted(datatypes))
            verdict(name, shapes == 0, detail)
    except Exception as error:
        verdict("gds", False, "could not run: %s" % error)

    print("dropped layers in %s" % gds_path)
    for _, line in results:
        print(line)
    failed = sum(1 for ok, _ in results if not ok)
    if failed:
        print("FAIL: %d of %d items" % (failed, len(results)))
        return 1
    print("PASS: all %d items" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
