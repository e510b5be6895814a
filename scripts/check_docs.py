#!/usr/bin/env python3
import io
import os
import sys

try:
    import docutils.core
    import docutils.readers.standalone
except ImportError as error:
    print(f"docs: docutils cannot be imported ({error})")
    sys.exit(1)

REPOSITORY = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Bad cases under tests/cases are read only when named on the command line
SKIPPED = {os.path.join(REPOSITORY, name) for name in ("build", ".git", os.path.join("tests", "cases"))}

WARNING = 2
SETTINGS = {
    "report_level": WARNING,
    "halt_level": 5,
    "_disable_config": True,
}


class CollectingReader(docutils.readers.standalone.Reader):
    def __init__(self, messages):
        super().__init__()
        self.messages = messages

    def new_document(self):
        document = super().new_document()
        document.reporter.attach_observer(self.messages.append)
        return document


def display(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def rst_files(argument):
    if os.path.isfile(argument):
        yield argument
        return
    if not os.path.isdir(argument):
        raise FileNotFoundError(f"no such file or folder: {argument}")
    for folder, subfolders, files in os.walk(argument):
        subfolders[:] = sorted(
            name for name in subfolders
            if name != ".git" and os.path.realpath(os.path.join(folder, name)) not in SKIPPED
        )
        for name in sorted(files):
            if name.endswith(".rst"):
                yield os.path.join(folder, name)


def problems_of(path, text):
    messages = []
    settings = dict(SETTINGS, warning_stream=io.StringIO())
    try:
        docutils.core.publish_doctree(
            text, source_path=path, reader=CollectingReader(messages), settings_overrides=settings
        )
    except Exception as error:
        return [f"{display(path)}:0: the parser stopped: {error}"]

    problems = []
    for message in messages:
        if message["level"] < WARNING:
            continue
        source = message.get("source") or path
        line = message.get("line") or 0
        first = message.children[0].astext() if message.children else message.astext()
        text = " ".join(first.split())
        problems.append(f"{display(source)}:{line}: ({message['type']}/{message['level']}) {text}")
    return problems


def main(arguments):
    files_read = 0
    problems = []
    seen = set()

    for argument in arguments or [REPOSITORY]:
        try:
            paths = list(rst_files(argument))
        except OSError as error:
            problems.append(f"{argument}:0: {error}")
            continue

        for path in paths:
            if os.path.realpath(path) in seen:
                continue
            seen.add(os.path.realpath(path))
            try:
                with open(path, encoding="utf-8") as handle:
                    text = handle.read()
            except (OSError, UnicodeDecodeError) as error:
                problems.append(f"{display(path)}:0: cannot be read: {error}")
                continue
            files_read += 1
            problems.extend(problems_of(path, text))

    for problem in problems:
        print(problem)
    if files_read == 0:
        problems.append("no .rst file was read")
        print("docs: no .rst file was read")
    print(f"docs: files read {files_read}, problems {len(problems)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
