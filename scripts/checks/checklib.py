import os
import re
import subprocess
import sys


class CheckError(Exception):
    """A check that could not run or could not read its own results."""


def require_file(path, what):
    if not path:
        raise CheckError(f"no {what} given")
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} {path} is empty")


def run(command, log_path, timeout, env=None):
    """Runs a tool with its output in log_path; a crash or a time-out raises."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CheckError(f"{command[0]} exited with {result.returncode} ({tail}), see {log_path}")
    return text


def figures(text):
    """The 'FIGURE name value' lines of a tool's log, as a dictionary of strings."""
    found = {}
    for match in re.finditer(r"^FIGURE (\S+) (.*)$", text, re.M):
        found[match.group(1)] = match.group(2).strip()
    return found


def figure(found, name, kind=float):
    if name not in found:
        raise CheckError(f"the tool's log has no figure '{name}'")
    try:
        return kind(found[name])
    except ValueError:
        raise CheckError(f"figure '{name}' is '{found[name]}', not a number")


def verdict(name, failures, summary):
    """Prints the one summary line and leaves with the matching exit code."""
    for failure in failures:
        print(f"FAIL {failure}")
    state = "FAIL" if failures else "PASS"
    print(f"CHECK {state} {name}: {summary}")
    sys.exit(1 if failures else 0)


def main_guard(name, body):
    """Runs a check body; whatever stops it early is a failure, never a pass."""
    try:
        body()
    except CheckError as error:
        verdict(name, [str(error)], "could not run")
    except SystemExit:
        raise
    except Exception as error:
        verdict(name, [f"internal error: {type(error).__name__}: {error}"], "could not run")
