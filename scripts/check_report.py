"""Verdict lines of the project's own checks, and the reports that the layout sessions write."""
import os
import sys


class Verdicts:
    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0

    def judge(self, item, good, text):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if good else 'FAIL'} {item}: {text}", flush=True)

    def note(self, text):
        print(f"     {text}", flush=True)

    def finish(self):
        print(f"{self.title}: {self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed or not self.passed else 0)


class ReportError(Exception):
    pass


class Report:
    """A report of 'key value ...' lines that ends with 'complete' once its session has run through."""

    def __init__(self, path, log=None):
        self.path = path
        if not os.path.isfile(path):
            raise ReportError(f"{path} is missing{last_error(log)}")
        with open(path) as source:
            self.lines = [line.split() for line in source if line.strip()]
        if not self.lines or self.lines[-1] != ["complete"]:
            raise ReportError(f"{path} ends before its session did{last_error(log)}")

    def all(self, key):
        return [fields[1:] for fields in self.lines if fields[0] == key]

    def one(self, key):
        found = self.all(key)
        if len(found) != 1:
            raise ReportError(f"{self.path} holds {len(found)} '{key}' lines, not one")
        return found[0]

    def number(self, key, index=0):
        fields = self.one(key)
        try:
            return float(fields[index])
        except (IndexError, ValueError):
            raise ReportError(f"{self.path}: '{key} {' '.join(fields)}' holds no number in place {index}")


def session_status(path):
    """Exit status of a tool session, which the make recipe writes beside its report."""
    try:
        with open(path) as source:
            return int(source.read().strip())
    except (OSError, ValueError):
        raise ReportError(f"{path} holds no exit status")


def last_error(log):
    """The last error line of a session's log, for a report that is missing or cut short."""
    if not log or not os.path.isfile(log):
        return ""
    with open(log, errors="replace") as source:
        lines = [line.strip() for line in source]
    # The tools' own error lines come before the line that names the script.
    errors = [line for line in lines if line.startswith("[ERROR")] or \
        [line for line in lines if "ERROR" in line or line.startswith("Error") or "error:" in line]
    return f" ({errors[-1]})" if errors else (f" (log ends: {lines[-1]})" if lines else "")
