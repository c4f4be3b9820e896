"""Check that a sign-off run judged the layout files now in the build folder, by content."""
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 4:
        print("usage: signoff_current.py SIGNOFF_OUT BUILD LEVEL...")
        return 2
    signoff_out, build = Path(sys.argv[1]), Path(sys.argv[2])
    failed = False
    for level in sys.argv[3:]:
        report = signoff_out / level / "report.json"
        try:
            inputs = json.loads(report.read_text())["inputs"]
        except (OSError, ValueError, KeyError) as error:
            print(f"signoff_current: {level}: no input list in {report} ({error})")
            failed = True
            continue
        # Sign-off names the build folder as build/; compare every built file that it read.
        layout = {name: digest for name, digest in inputs.items() if name.startswith("build/")}
        if not any(name.startswith(f"build/{level}/") for name in layout):
            print(f"signoff_current: {level}: the sign-off run lists no file of build/{level}")
            failed = True
            continue
        for name, digest in sorted(layout.items()):
            path = build / name[len("build/"):]
            if not path.exists():
                print(f"signoff_current: {level}: {path} is missing")
                failed = True
            elif sha256(path) != digest:
                print(f"signoff_current: {level}: {path} differs from the file that sign-off judged")
                failed = True
        if not failed:
            print(f"signoff_current: {level}: {len(layout)} built files as sign-off judged them")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
