#!/usr/bin/env python3
"""Copy the RTL of a reference commit with every module and package renamed to reference_NAME,
after applying a patch to it if one is given."""

import json
import os
import re
import subprocess
import sys
import tempfile


def git_show(repository, commit, path):
    return subprocess.run(["git", "-C", repository, "show", f"{commit}:{path}"], check=True,
                          capture_output=True, text=True).stdout


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: reference_copy.py REPOSITORY COMMIT FOLDER [PATCH]")
    repository, commit, folder = sys.argv[1:4]
    files = json.loads(git_show(repository, commit, "designs/sonora.json"))["files"]
    texts = {path: git_show(repository, commit, path) for path in files}

    # A patch that does not apply whole stops the copy
    if len(sys.argv) == 5:
        with tempfile.TemporaryDirectory() as scratch:
            for path, text in texts.items():
                os.makedirs(os.path.dirname(f"{scratch}/{path}"), exist_ok=True)
                with open(f"{scratch}/{path}", "w") as output:
                    output.write(text)
            with open(sys.argv[4]) as patch:
                result = subprocess.run(["patch", "-p1", "-d", scratch, "--forward", "--no-backup-if-mismatch"],
                                        stdin=patch, capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"{sys.argv[4]} does not apply to {commit}: {result.stdout.strip()}")
            for path in files:
                with open(f"{scratch}/{path}") as source:
                    texts[path] = source.read()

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
