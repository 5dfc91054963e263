#!/usr/bin/env python3
"""Parse every reStructuredText file of the project with docutils.

A file passes when docutils reads it without a message of level
warning or above (a title overline shorter than its title, a broken
table, an unknown role). Before the project's files, a known bad input
is parsed and must fail, so that a parser that accepts everything
cannot pass the check.

Usage: check_rst.py FILE...
"""

import io
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    sys.exit("check_rst: docutils is not installed (apt package python3-docutils)")

# A title whose overline is shorter than the title: docutils reports it
# as a severe error.
BAD_INPUT = """\
=====
Title of the bad input
=====

Text.
"""


def problems(text, source):
    """Return the messages of level warning or above for one document."""
    stream = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": stream,
        "file_insertion_enabled": False,
        "raw_enabled": False,
    }
    docutils.core.publish_doctree(text, source_path=source, settings_overrides=settings)
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main(paths):
    if not paths:
        sys.exit("check_rst: no files given")
    if not problems(BAD_INPUT, "<bad input>"):
        sys.exit("check_rst: the bad input passed, so the parser cannot be trusted")
    failed = 0
    for path in paths:
        with open(path, encoding="utf-8") as handle:
            found = problems(handle.read(), path)
        if found:
            failed += 1
            print(f"check_rst: {path}: FAIL")
            for line in found:
                print(f"  {line}")
    print(f"check_rst: {len(paths) - failed} of {len(paths)} files parse without warnings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
