import bisect
import re
import sys


class Unreadable(ValueError):
    pass


def stop(check, text, state="not compared"):
    print(f"{check}: {text}")
    print(f"{check} FAIL ({state})")
    sys.exit(1)


# lines of a report that the router closes with a line "end"
def report_lines(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is cut short")
    return list(enumerate(lines[:-1], 1))


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]|\S')


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("file ends inside a group")
        token = tokens[position]
        if expected and token != expected:
            raise ValueError(f"'{expected}' expected, '{token}' found")
        position += 1
        return token

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while tokens[position] not in (";", "}") and not (value and tokens[position + 1] in (":", "(")):
                    value.append(take())
                if tokens[position] == ";":
                    take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                take("(")
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"statement '{name} {tokens[position]}' not understood")

    take("library")
    take("(")
    name = take().strip('"')
    take(")")
    take("{")
    library = Group("library", [name])
    body(library)
    take("}")
    return library


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    # linear inside the table, the edge value outside it
    if len(axis) == 1 or point <= axis[0]:
        return values[0]
    if point >= axis[-1]:
        return values[-1]
    upper = bisect.bisect_right(axis, point)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class Library:
    def __init__(self, path):
        try:
            self.library = parse(open(path).read())
        except (OSError, ValueError, IndexError) as error:
            raise Unreadable(f"{path} not read: {error}")
        self.path = path
        self.name = self.library.args[0]
        self.attributes = self.library.attributes
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path} holds {len(cells)} cells, not one")
        self.cell = cells[0]
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        self.pins = []
        for group in self.cell.groups:
            if group.kind == "pin":
                self.pins.append(group)
            elif group.kind == "bus":
                self.pins.extend(group.find("pin"))

    # variable and index of each axis, none for a scalar table
    def axes(self, table, what):
        name = table.args[0] if table.args else ""
        if name == "scalar":
            return []
        template = self.templates.get(name)
        if template is None:
            raise Unreadable(f"{what}: template {name} not found")
        found = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            if not isinstance(index, list):
                raise Unreadable(f"{what}: index_{number} not found")
            found.append((variable, numbers(index[0])))
        return found

    # a table read where point() puts each of its variables, in the library's units
    def lookup(self, table, point, what):
        values = table.attributes.get("values")
        if not isinstance(values, list) or not values:
            raise Unreadable(f"{what}: table without values")
        rows = [numbers(row) for row in values]
        axes = [(index, point(variable)) for variable, index in self.axes(table, what)]
        if not axes:
            return rows[0][0]
        if len(axes) == 1:
            if len(rows) != 1 or len(rows[0]) != len(axes[0][0]):
                raise Unreadable(f"{what}: {len(rows[0])} values on an index of {len(axes[0][0])}")
            return interpolate(axes[0][0], rows[0], axes[0][1])
        if len(rows) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in rows):
            raise Unreadable(f"{what}: table shape does not match its indices")
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1])
