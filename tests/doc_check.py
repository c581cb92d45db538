#!/usr/bin/env python3
"""Builds the project's reStructuredText and fails on docutils warnings and repeated section titles."""

import argparse
import io
import subprocess
import sys
from pathlib import Path

import docutils.core
import docutils.nodes

# Warnings and errors fail. Info messages are ignored, as repeated titles are checked below.
REPORT_LEVEL = 2


def all_nodes(tree, kind):
    if hasattr(tree, "findall"):
        return tree.findall(kind)
    return tree.traverse(kind)


def section_depth(section):
    depth = 0
    parent = section.parent
    while parent is not None:
        if isinstance(parent, docutils.nodes.section):
            depth += 1
        parent = parent.parent
    return depth


def title_line(title, lines):
    """docutils numbers a title by its underline, so step back to the text where it is there."""
    line = title.line or 0
    if line >= 2 and lines[line - 2].strip() == title.rawsource.strip():
        return line - 1
    return line


def check(path):
    problems = []
    text = Path(path).read_text(encoding="utf-8")
    settings = {"report_level": REPORT_LEVEL, "halt_level": 5, "warning_stream": io.StringIO(), "input_encoding": "utf-8"}
    tree = docutils.core.publish_doctree(text, source_path=str(path), settings_overrides=settings)

    # docutils messages, with those of the reference transforms, which stay outside the tree
    messages = list(all_nodes(tree, docutils.nodes.system_message))
    messages += [message for message in tree.transform_messages if message.parent is None]
    for message in messages:
        if message["level"] < REPORT_LEVEL:
            continue
        body = " ".join(child.astext() for child in message.children if isinstance(child, docutils.nodes.paragraph))
        problems.append((message.get("line") or 0, message["type"], body))

    # repeated titles at one depth
    lines = text.splitlines()
    seen = {}
    for section in all_nodes(tree, docutils.nodes.section):
        title = section.next_node(docutils.nodes.title)
        if title is None:
            continue
        key = (section_depth(section), title.astext())
        line = title_line(title, lines)
        if key in seen:
            problems.append((line, "TITLE", f'section "{key[1]}" repeats the one at line {seen[key]} at the same level'))
        else:
            seen[key] = line

    return sorted(problems)


def tracked_files(root):
    listing = subprocess.run(["git", "ls-files", "*.rst"], cwd=root, check=True, capture_output=True, text=True)
    return [root / name for name in listing.stdout.splitlines()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=Path, help="files to check (default: every tracked .rst file)")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    files = args.files or tracked_files(root)

    failed = 0
    for path in files:
        shown = path.resolve().relative_to(root) if path.resolve().is_relative_to(root) else path
        problems = check(path)
        for line, kind, message in problems:
            print(f"{shown}:{line}: {kind}: {message}")
        failed += bool(problems)

    print(f"doc check: {len(files)} files, {failed} with problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
