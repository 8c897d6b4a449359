#!/usr/bin/env python3
#==============================================================================
# step_stamp.py  Runs a step whose inputs or outputs changed
#==============================================================================
"""A step's stamp holds the SHA-256 of its inputs and of each output, as
they were when the step last finished. The step is done again unless all of
them are the same now. The stamp is removed before the step starts, so a
step that stops midway is never taken as finished.

    step_stamp.py check STAMP OPTIONS           0 if up to date, else 1
    step_stamp.py done STAMP OPTIONS            stamps the step that check found
    step_stamp.py run STAMP OPTIONS -- COMMAND  check, COMMAND, done
"""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Missing(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def label(path):
    return os.path.abspath(path).replace(ROOT, "@ROOT")


def input_lines(options):
    """One line for each input text and file, in a fixed order"""
    lines = [f"text:{text}" for text in options.text]
    for pattern in options.file:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise Missing(f"no input matches {pattern}")
        lines += [f"{label(path)}:{file_digest(path)}" for path in matches if os.path.isfile(path)]
    for folder in options.tree:
        if not os.path.isdir(folder):
            raise Missing(f"input folder {folder} is missing")
        for base, folders, names in os.walk(folder):
            folders.sort()
            for name in sorted(names):
                path = os.path.join(base, name)
                lines.append(f"{label(path)}:{file_digest(path)}")

    # Absolute paths in a configuration, such as its Liberty and SDC files
    for source in options.references:
        if not os.path.isfile(source):
            raise Missing(f"input {source} is missing")
        with open(source) as handle:
            tokens = re.findall(r'[^\s{}"\\]+', handle.read())
        for token in dict.fromkeys(tokens):
            if os.path.isabs(token) and os.path.isfile(token):
                lines.append(f"{label(token)}:{file_digest(token)}")
    return lines


def signoff_state(folder):
    """Why a sign-off folder does not hold a finished report of its inputs
    as they are now, or None. Sign-off writes report.json last and empties
    the folder first, and records the digest of every input it read."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return f"no finished report in {folder} ({error.__class__.__name__})"
    checks = report.get("checks") or {}
    if not checks:
        return f"{path} holds no check"
    broken = [name for name, check in checks.items() if check.get("status") == "error"]
    if broken:
        return f"{path}: {', '.join(broken)} did not run"
    for name, digest in (report.get("inputs") or {}).items():
        source = name if os.path.isabs(name) else os.path.join(ROOT, name)
        if not os.path.isfile(source) or file_digest(source) != digest:
            return f"{name} changed since {path} was written"
    return None


def outputs_state(options, recorded=None):
    """Why the outputs are not finished, or None"""
    for path in options.output:
        if not os.path.isfile(path):
            return f"{path} is missing"
        if recorded is not None and recorded.get(label(path)) != file_digest(path):
            return f"{path} differs from the one the step left"
    if options.signoff:
        return signoff_state(options.signoff)
    return None


def read_stamp(stamp):
    inputs, outputs = None, {}
    with open(stamp) as handle:
        for line in handle:
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "inputs":
                inputs = rest
            elif kind == "output":
                name, _, digest = rest.rpartition(" ")
                outputs[name] = digest
    return inputs, outputs


def check(options):
    name = os.path.basename(options.stamp)
    pending = options.stamp + ".pending"
    os.makedirs(os.path.dirname(os.path.abspath(options.stamp)), exist_ok=True)
    if os.path.exists(pending):
        os.remove(pending)
    try:
        lines = input_lines(options)
    except Missing as error:
        if os.path.exists(options.stamp):
            os.remove(options.stamp)
        print(f"step_stamp: {name} runs unstamped: {error}", flush=True)
        return 2
    digest = hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()

    reason = None
    if not os.path.isfile(options.stamp):
        reason = "no stamp"
    else:
        inputs, outputs = read_stamp(options.stamp)
        if inputs != digest:
            reason = "its inputs changed"
        elif set(outputs) != {label(path) for path in options.output}:
            reason = "its outputs are not the ones stamped"
        else:
            reason = outputs_state(options, outputs)
    if reason is None:
        made = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(os.path.getmtime(options.stamp)))
        print(f"step_stamp: {name} up to date, made {made}", flush=True)
        return 0

    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    with open(pending, "w") as handle:
        handle.write(digest + "\n")
    print(f"step_stamp: {name} runs: {reason}", flush=True)
    return 1


def done(options):
    name = os.path.basename(options.stamp)
    pending = options.stamp + ".pending"
    if not os.path.isfile(pending):
        print(f"step_stamp: {name} not stamped: no check came before it", flush=True)
        return 2
    with open(pending) as handle:
        digest = handle.read().strip()
    os.remove(pending)
    reason = outputs_state(options)
    if reason:
        print(f"step_stamp: {name} not stamped: {reason}", flush=True)
        return 1
    with open(options.stamp + ".tmp", "w") as handle:
        handle.write(f"inputs {digest}\n")
        for path in options.output:
            handle.write(f"output {label(path)} {file_digest(path)}\n")
    os.replace(options.stamp + ".tmp", options.stamp)
    return 0


def main():
    arguments = sys.argv[1:]
    command = []
    if "--" in arguments:
        at = arguments.index("--")
        arguments, command = arguments[:at], arguments[at + 1:]
    parser = argparse.ArgumentParser(prog="step_stamp.py")
    parser.add_argument("action", choices=["check", "done", "run"])
    parser.add_argument("stamp", help="the step's stamp file")
    parser.add_argument("--file", action="append", default=[],
                        help="input file, or a pattern whose every match is one")
    parser.add_argument("--tree", action="append", default=[], help="folder whose every file is an input")
    parser.add_argument("--references", action="append", default=[],
                        help="file whose absolute paths of files are inputs, with it")
    parser.add_argument("--text", action="append", default=[], help="setting that counts as an input")
    parser.add_argument("--output", action="append", default=[], help="file that the step leaves")
    parser.add_argument("--signoff", help="sign-off folder whose finished report the step leaves; "
                                          "the report decides, not the command's status")
    options = parser.parse_args(arguments)
    options.file += options.references
    if (options.action == "run") != bool(command):
        parser.error("run takes a command after --, and only run does")

    if options.action == "check":
        return check(options)
    if options.action == "done":
        return done(options)
    # A step whose inputs cannot be read runs all the same, unstamped, and
    # its own error tells why
    status = check(options)
    if status == 0:
        return 0
    result = subprocess.run(command).returncode
    if status == 2:
        return result or 2
    if result != 0 and not options.signoff:
        os.remove(options.stamp + ".pending")
        return result
    return done(options)


if __name__ == "__main__":
    sys.exit(main())
