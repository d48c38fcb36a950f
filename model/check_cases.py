import filecmp
import os
import sys
import tempfile

import gen_cases

ROOT = gen_cases.default_folder(gen_cases.DEFAULT_WIDTH)


def committed_sets():
    sets = [(gen_cases.DEFAULT_WIDTH, ROOT)]
    for name in sorted(os.listdir(ROOT)):
        folder = os.path.join(ROOT, name)
        if name.startswith("w") and name[1:].isdigit() and os.path.isdir(folder):
            sets.append((int(name[1:]), folder))
    return sets


def compare(expected, actual, ignore):
    problems = []
    names = set(os.listdir(expected)) | set(os.listdir(actual))
    for name in sorted(names - ignore):
        left = os.path.join(expected, name)
        right = os.path.join(actual, name)
        if not os.path.exists(left):
            problems.append("not generated: %s" % right)
        elif not os.path.exists(right):
            problems.append("not committed: %s" % right)
        elif os.path.isdir(left) and os.path.isdir(right):
            problems += compare(left, right, set())
        elif os.path.isdir(left) or os.path.isdir(right) or not filecmp.cmp(left, right, False):
            problems.append("differs: %s" % right)
    return problems


def main():
    if not os.path.isdir(ROOT):
        print("no committed cases in %s" % ROOT)
        return 1

    problems = []
    for width, folder in committed_sets():
        with tempfile.TemporaryDirectory() as scratch:
            if gen_cases.main(["--width", str(width), "--output", scratch]) != 0:
                problems.append("generator failed at W=%d" % width)
                continue
            # other width sets and hand-written inputs of other checks share the folder
            generated = set(gen_cases.CASES) | {"README.txt"}
            others = {name for name in os.listdir(folder) if name not in generated}
            problems += compare(scratch, folder, others)
        print("W=%d: %s" % (width, folder))

    for problem in problems:
        print(problem)
    if problems:
        print("%d differences" % len(problems))
        return 1
    print("committed cases match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
