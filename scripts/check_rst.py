#!/usr/bin/env python3
# ============================================================================
# check_rst.py : parse reStructuredText documents with docutils
# ============================================================================

import argparse
import io
import os
import sys

import docutils.core
import docutils.nodes
import docutils.utils

# Highlighting is off, because without Pygments docutils warns on every code
# block that names a language. Parsing needs no lexer.
SETTINGS = {
    "report_level":     docutils.utils.Reporter.WARNING_LEVEL,
    "halt_level":       docutils.utils.Reporter.SEVERE_LEVEL + 1,
    "syntax_highlight": "none",
}


def problems(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}:0: ERROR: cannot read ({error})"]

    # Parse with paths relative to the document
    document = docutils.core.publish_doctree(
        text, source_path=path, settings_overrides=dict(SETTINGS, warning_stream=io.StringIO()))

    # Messages of the parser, and of transforms that the null writer leaves
    # out of the tree (an unknown target, for one)
    found = []
    messages = list(document.findall(docutils.nodes.system_message))
    messages += [message for message in document.transform_messages if message.parent is None]
    for message in messages:
        if message["level"] < SETTINGS["report_level"]:
            continue
        source = message.get("source") or path
        line = message.get("line", 0)
        summary = " ".join(message.children[0].astext().split()) if message.children else ""
        found.append(f"{source}:{line}: {message['type']}: {summary}")

    # Image files, which the parser does not open
    folder = os.path.dirname(path)
    for image in document.findall(docutils.nodes.image):
        uri = image["uri"]
        if "://" in uri or uri.startswith("data:"):
            continue
        if not os.path.isfile(os.path.join(folder, uri)):
            source, line = docutils.utils.get_source_line(image)
            found.append(f"{source or path}:{line or 0}: ERROR: image {uri} not found")
    return found


def main():
    parser = argparse.ArgumentParser(description="Parse reStructuredText documents.")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.files:
        found = problems(path)
        for line in found:
            print(line)
        failed += bool(found)

    print(f"check_rst: {len(arguments.files) - failed} of {len(arguments.files)} documents parse cleanly")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
