#!/usr/bin/env python3
# ==============================================================================
# compare_settings.py        flow settings that scripts read, held equal
# ==============================================================================

# The flow's settings are evaluated in tclsh once with each settings file, as
# the flow reads them, so that a value set twice counts with its last value.
# A variable that differs fails when any listed script reads it. Comments in
# the scripts count as reads, to keep the check on the safe side.

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Globals of the interpreter itself, beyond those present before the settings
# are read
OWN_GLOBALS = {"env", "errorInfo", "errorCode", "auto_index", "auto_path", "auto_oldpath"}

DUMP = r"""
proc dump_globals {config path} {
    set before [info globals]
    uplevel #0 [list source $config]
    set out [open $path w]
    fconfigure $out -encoding utf-8
    foreach name [lsort [info globals]] {
        if {$name in $before || $name in {%s} || [string match tcl_* $name]} {
            continue
        }
        upvar #0 $name value
        if {[array exists value]} {
            set kind array
            set text [lsort -stride 2 [array get value]]
        } elseif {[info exists value]} {
            set kind scalar
            set text $value
        } else {
            continue
        }
        puts $out "$name $kind [binary encode hex [encoding convertto utf-8 $text]]"
    }
    close $out
}
dump_globals [lindex $argv 0] [lindex $argv 1]
""" % " ".join(sorted(OWN_GLOBALS))


class InputError(Exception):
    pass


def settings(config, settings_file, folder):
    driver = os.path.join(folder, "dump.tcl")
    with open(driver, "w") as handle:
        handle.write(DUMP)
    listing = os.path.join(folder, "globals.txt")
    environment = dict(os.environ, FLOW_SETTINGS=settings_file)
    result = subprocess.run(["tclsh", driver, config, listing], env=environment,
                            capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        message = (result.stderr or result.stdout).strip()
        first = message.splitlines()[0] if message else "no message"
        place = re.search(r'\(file "([^"]*)" line (\d+)\)', message)
        where = f" at {place.group(1)} line {place.group(2)}" if place else ""
        raise InputError(f"tclsh stopped{where} with FLOW_SETTINGS={settings_file}: {first}")
    values = {}
    with open(listing) as handle:
        for line in handle:
            name, kind, data = line.rstrip("\n").split(" ")
            values[name] = (kind, bytes.fromhex(data).decode("utf-8"))
    if not values:
        raise InputError(f"{config} with {settings_file} sets no variable")
    return values


def reads(name, text):
    word = re.escape(name)
    pattern = (rf"(?:\$(?:::)?{word}|\$\{{(?:::)?{word}\}}|(?<![\w:])::{word}"
               rf"|\binfo\s+exists\s+(?:::)?{word})(?![\w])")
    return re.search(pattern, text) is not None


def shown(entry):
    if entry is None:
        return "(unset)"
    kind, value = entry
    value = " ".join(value.split())
    value = value if len(value) <= 48 else value[:45] + "..."
    value = value if value else '""'
    return f"{value} (array)" if kind == "array" else value


def main():
    parser = argparse.ArgumentParser(description="Fail when a settings file changes a variable that the listed scripts read.")
    parser.add_argument("--config", required=True, help="settings that source FLOW_SETTINGS at their end")
    parser.add_argument("--reference", required=True, help="settings file of the reference release")
    parser.add_argument("--candidate", required=True, help="settings file held to the reference")
    parser.add_argument("--scripts", nargs="*", default=[], help="scripts whose reads must see equal values")
    args = parser.parse_args()

    try:
        if not args.scripts:
            raise InputError("no script given")
        for path in [args.config, args.reference, args.candidate]:
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        texts = {}
        for path in args.scripts:
            with open(path) as handle:
                texts[path] = handle.read()
        with tempfile.TemporaryDirectory() as folder:
            reference = settings(args.config, args.reference, folder)
            candidate = settings(args.config, args.candidate, folder)
    except (OSError, UnicodeDecodeError, ValueError, subprocess.SubprocessError, InputError) as error:
        print(f"SETTINGS FAIL: cannot run: {error}")
        return 2

    names = sorted(set(reference) | set(candidate))
    changed = [name for name in names if reference.get(name) != candidate.get(name)]
    width = max([len(name) for name in changed] + [12])
    print(f"{args.candidate} against {args.reference}, through {args.config}")
    print(f"{len(names)} variables compared, {len(changed)} differ, read by {len(texts)} scripts")

    faults = []
    read_names = []
    allowed = []
    for name in changed:
        readers = [path for path, text in texts.items() if reads(name, text)]
        line = f"{name:<{width}} {shown(reference.get(name))} -> {shown(candidate.get(name))}"
        if readers:
            faults.append(f"{line}, read by {', '.join(readers)}")
            read_names.append(name)
        else:
            allowed.append(line)

    if allowed:
        print("differ, read by none of the scripts:")
        for line in allowed:
            print(f"  {line}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"SETTINGS FAIL: {len(faults)} of {len(changed)} differing variables read by the scripts: "
              f"{', '.join(read_names)}")
        return 1
    print(f"SETTINGS PASS: {len(names)} variables, {len(changed)} differing, none read by the {len(texts)} scripts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
