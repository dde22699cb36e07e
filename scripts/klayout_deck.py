"""Runs a KLayout DRC deck in batch mode for the own checks, and fails when
KLayout is missing, fails, times out or does not print the deck's last
line, and reads the report, which must be there, parse and be of the top
cell."""
import os
import re
import subprocess
import time
import xml.etree.ElementTree as ET


def run(deck, variables, log, timeout, last_line, fail):
    """runs the deck with the -rd variables, its output in log; returns the
    seconds taken and the peak memory that the deck logged, in KB. Raises
    fail(message) when the run cannot be taken as complete."""
    if os.path.exists(log):
        os.remove(log)
    command = ["klayout", "-b", "-r", deck]
    for name, value in variables.items():
        command += ["-rd", f"{name}={value}"]
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise fail(f"KLayout did not finish {os.path.basename(deck)} in {timeout} s; log in {log}")
        except FileNotFoundError:
            raise fail("klayout is not on the PATH")
    seconds = time.time() - start
    if result.returncode != 0:
        raise fail(f"KLayout exited with {result.returncode} on {os.path.basename(deck)}; log in {log}")
    with open(log) as f:
        text = f.read()
    if last_line not in text:
        raise fail(f"{os.path.basename(deck)} did not reach its last line ('{last_line}'); log in {log}")
    peak = max((int(k) for k in re.findall(r"Memory Usage \((\d+)K\)", text)), default=0)
    return seconds, peak


def open_report(report, topcell, fail):
    """the report's XML root; raises fail(message) on a report that is
    missing, does not parse or is of another top cell"""
    if not os.path.isfile(report):
        raise fail(f"no report: {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise fail(f"the report {report} cannot be read: {error}")
    if root.findtext("top-cell") != topcell:
        raise fail(f"the report's top cell is {root.findtext('top-cell')}, not {topcell}")
    return root
