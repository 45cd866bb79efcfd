import argparse
import hashlib
import json
import os
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL, {message}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_record(record, pairs):
    """Each NAME=FILE must be the file that the sign-off run read as NAME."""
    if not os.path.isfile(record):
        fail(f"no sign-off record {record}")
        return
    with open(record) as stream:
        report = json.load(stream)
    inputs = report.get("inputs", {})
    print(f"check_views: {report.get('name')} sign-off record {record}, verdict {report.get('verdict')}")
    for pair in pairs:
        name, path = pair.split("=", 1)
        read = [key for key in inputs if os.path.basename(key) == name]
        if len(read) != 1:
            fail(f"{record} lists {len(read)} inputs named {name}")
        elif not os.path.isfile(path):
            fail(f"{path} does not exist")
        elif digest(path) != inputs[read[0]]:
            fail(f"{path} is not the {read[0]} that the sign-off read")
        else:
            print(f"check_views: {path} is the {read[0]} that the sign-off read")


def shapes(cell):
    layout = cell.layout()
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def check_gds(top_gds, bank_gds, banks):
    """The top's GDS holds the bank's GDS once for every bank instance."""
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing, so the GDS cannot be read")
        return
    top = db.Layout()
    top.read(top_gds)
    bank = db.Layout()
    bank.read(bank_gds)
    top_cell = top.cell("ftb_top")
    inner = top.cell("ftb_bank")
    outer = bank.cell("ftb_bank")
    if top_cell is None or inner is None or outer is None:
        fail(f"{top_gds} or {bank_gds} lacks its ftb_top or ftb_bank cell")
        return
    placed = sum(instance.size() for instance in top_cell.each_inst() if instance.cell_index == inner.cell_index())
    if placed != banks:
        fail(f"{top_gds} places ftb_bank {placed} times, not {banks}")
    if inner.bbox() != outer.bbox() or shapes(inner) != shapes(outer):
        fail(f"the ftb_bank in {top_gds} ({inner.bbox()}) is not the one in {bank_gds} ({outer.bbox()})")
    else:
        print(f"check_views: {top_gds} holds {placed} copies of the ftb_bank of {bank_gds}, {inner.bbox()}")


parser = argparse.ArgumentParser()
parser.add_argument("--record", action="append", nargs="+", default=[], metavar=("REPORT", "NAME=FILE"))
parser.add_argument("--gds", nargs=2, metavar=("TOP", "BANK"))
arguments = parser.parse_args()
for record, *pairs in arguments.record:
    check_record(record, pairs)
if arguments.gds:
    check_gds(*arguments.gds, banks=8)
if failures:
    print(f"check_views: {len(failures)} failures")
    sys.exit(1)
print("check_views: PASS")
