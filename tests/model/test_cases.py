import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")


def differences(expected, actual):
    changed = []
    for folder, _, files in os.walk(expected):
        for name in files:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, expected)
            other = os.path.join(actual, relative)
            if name != "README.rst" and not (os.path.exists(other) and filecmp.cmp(path, other, shallow=False)):
                changed.append(relative)
    for folder, _, files in os.walk(actual):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), actual)
            if not os.path.exists(os.path.join(expected, relative)):
                changed.append(relative)
    return sorted(changed)


def test_committed_cases_match_the_model():
    with tempfile.TemporaryDirectory() as folder:
        run = subprocess.run([sys.executable, "-m", "model.generate", "--out", folder, "--jobs", "4"],
                             cwd=ROOT, capture_output=True, text=True)
        assert run.returncode == 0, run.stdout + run.stderr
        changed = differences(CASES, folder)
        assert not changed, "cases differ from the model: " + ", ".join(changed)


if __name__ == "__main__":
    failed = 0
    try:
        test_committed_cases_match_the_model()
    except AssertionError as error:
        failed = 1
        print("test_committed_cases_match_the_model failed: %s" % error)
    print("%d passed, %d failed" % (1 - failed, failed))
    sys.exit(failed)
