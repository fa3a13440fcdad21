#!/usr/bin/env python3
"""reStructuredText check"""

import argparse
import io
import os
import sys

import docutils.core
import docutils.nodes
import docutils.utils

# Stop at the first warning. Highlighting is turned off because the code blocks must render the same
# whether or not Pygments is installed, and a user's docutils.conf is ignored.
SETTINGS = {
    "report_level": 2,
    "halt_level": 2,
    "traceback": True,
    "syntax_highlight": "none",
    "input_encoding": "utf-8",
    "_disable_config": True,
}


# Render one document to HTML and return its problems
def check(path):
    messages = io.StringIO()
    settings = dict(SETTINGS, warning_stream=messages)
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
        document = docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
        docutils.core.publish_from_doctree(document, writer_name="html5", settings_overrides=settings)
    except docutils.utils.SystemMessage:
        pass
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: {error}"]
    problems = [line for line in messages.getvalue().splitlines() if line.strip()]
    if problems:
        return problems

    # Pictures must exist beside the document, since docutils renders a missing one without a word
    folder = os.path.dirname(path)
    for image in document.findall(docutils.nodes.image):
        uri = image["uri"]
        if "://" not in uri and not os.path.isfile(os.path.join(folder, uri)):
            problems.append(f"{path}: image {uri} is missing")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Render reStructuredText files and fail on any warning.")
    parser.add_argument("files", nargs="+", help="documents to render")
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        problems = check(path)
        print(f"rst: {path}: {'FAIL' if problems else 'ok'}", flush=True)
        for line in problems:
            print(f"  {line}")
        failed += bool(problems)

    total = len(args.files)
    if failed:
        print(f"RST CHECK FAIL: {failed} of {total} files")
        return 1
    print(f"RST CHECK PASS: {total} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
