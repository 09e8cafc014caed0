#!/usr/bin/env python3
"""Copy the RTL of a reference commit with every module and package renamed to reference_NAME."""

import json
import re
import subprocess
import sys


def git_show(repository, commit, path):
    return subprocess.run(["git", "-C", repository, "show", f"{commit}:{path}"], check=True,
                          capture_output=True, text=True).stdout


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reference_copy.py REPOSITORY COMMIT FOLDER")
    repository, commit, folder = sys.argv[1:]
    files = json.loads(git_show(repository, commit, "designs/sonora.json"))["files"]
    texts = {path: git_show(repository, commit, path) for path in files}

    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
    if "sonora" not in names:
        sys.exit(f"no module sonora in {commit}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names)) + r")\b")

    written = []
    for path, text in texts.items():
        target = f"{folder}/reference_{path.split('/')[-1]}"
        with open(target, "w") as output:
            output.write(pattern.sub(r"reference_\1", text))
        written.append(target)
    print("\n".join(written))


main()
