"""Statements of the COMPONENTS and NETS sections of a DEF, by name."""


def read_statements(path):
    sections = {"COMPONENTS": {}, "NETS": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in sections and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            sections[section][text.split()[1]] = text
    return sections["COMPONENTS"], sections["NETS"]
