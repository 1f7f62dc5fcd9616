#!/usr/bin/env python3
"""Document render check"""

import io
import sys

import docutils.core
import docutils.utils


def check(path):
    try:
        text = open(path, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: cannot read: {error}"]
    stream = io.StringIO()
    settings = {"report_level": docutils.utils.Reporter.WARNING_LEVEL,
                "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
                "warning_stream": stream, "file_insertion_enabled": True,
                "raw_enabled": False, "_disable_config": True}
    try:
        docutils.core.publish_string(text, source_path=path, writer_name="html",
                                     settings_overrides=settings)
    except Exception as error:  # a crash of the renderer is a failure too
        return [f"{path}: docutils stopped: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    if len(sys.argv) < 2:
        print("check_docs: FAIL: no file given")
        return 1
    problems = []
    for path in sys.argv[1:]:
        problems.extend(check(path))
    for problem in problems:
        print(f"check_docs: {problem}")
    print(f"check_docs: {len(sys.argv) - 1} files, {len(problems)} messages: {'PASS' if not problems else 'FAIL'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
