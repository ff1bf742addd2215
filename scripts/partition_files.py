"""Checks that a top reuses the base partition's own files.

The derivative's sign-off configuration must name the same abstract, timing models and GDS as the base's, these
must be unchanged since the layout was made on them, and the GDS must be the one that the partition's sign-off run
judged.

Usage: partition_files.py CONFIG BASE_CONFIG PARTITION_REPORT LAYOUT_DIGESTS
"""

import hashlib
import json
import sys
import tomllib

MACRO = "scaler_channel"


def fail(text):
    print(f"partition_files: FAIL, {text}")
    sys.exit(1)


def macro_files(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    entries = [macro for macro in config.get("macro", []) if macro.get("name") == MACRO]
    if len(entries) != 1:
        fail(f"{path} has {len(entries)} [[macro]] entries for {MACRO}, wanted 1")
    entry = entries[0]
    files = {"lef": entry.get("lef"), "gds": entry.get("gds")}
    files.update({f"lib {corner}": path for corner, path in entry.get("lib", {}).items()})
    if None in files.values() or len(files) != 5:
        fail(f"{path}: the {MACRO} entry lacks an abstract, a GDS or one of three timing models")
    return files, entry.get("report")


def digest(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def main(argv):
    if len(argv) != 5:
        fail("usage: partition_files.py CONFIG BASE_CONFIG PARTITION_REPORT LAYOUT_DIGESTS")
    config, base_config, report_path, digests_path = argv[1:]

    files, report_name = macro_files(config)
    base_files, _ = macro_files(base_config)
    if files != base_files:
        differing = sorted(key for key in files if files[key] != base_files.get(key))
        fail(f"{config} names other {MACRO} files than {base_config}: {', '.join(differing)}")
    if report_name != report_path:
        fail(f"{config} takes the partition's report from {report_name}, not {report_path}")

    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {report_path}: {error}")
    judged = report.get("inputs", {}).get(files["gds"])
    if judged is None:
        fail(f"{report_path} lists no digest of {files['gds']}")
    if judged != digest(files["gds"]):
        fail(f"{files['gds']} is not the GDS that {report_path} judged")

    try:
        with open(digests_path) as handle:
            recorded = dict(reversed(line.split(None, 1)) for line in handle.read().splitlines() if line.strip())
    except (OSError, ValueError) as error:
        fail(f"cannot read {digests_path}: {error}")
    recorded = {name.strip(): value for name, value in recorded.items()}
    if set(recorded) != set(files.values()):
        fail(f"the layout read {sorted(recorded)}, the configuration names {sorted(files.values())}")
    changed = [name for name, value in recorded.items() if digest(name) != value]
    if changed:
        fail(f"changed since the layout was made: {', '.join(changed)}")

    print(f"partition_files: PASS, {config} names the base's five {MACRO} files, unchanged since the layout was made, "
          f"and the GDS is the one that {report_path} judged")


if __name__ == "__main__":
    main(sys.argv)
