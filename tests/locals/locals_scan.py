#!/usr/bin/env python3
# =============================================================================
# locals_scan.py    Locals set in timed loops: list and probe
# =============================================================================
"""
list        FILES...                 table of timed loops and the locals they set
instrument  MODE OUTDIR FILES...     copies of FILES with probes (MODE after or top)
compare     REFERENCE OTHER          probe lines of two logs, run by run
"""

import json
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bodhBODH]\s*[0-9a-fA-FxzXZ_?]+|'[01xzXZ](?![\w(])|\d[\d_]*(?:\.\d+)?(?:[eE][-+]?\d+)?(?:fs|ps|ns|us|ms|s)?)
  | (?P<name>[$A-Za-z_][\w$]*)
  | (?P<op><<<=|>>>=|===|!==|<<<|>>>|<<=|>>=|==|!=|<=|>=|&&|\|\||\+\+|--|\+=|-=|\*=|/=|%=|&=|\|=|\^=|<<|>>|::|->|\#\#|\+:|-:|\*\*|.)
""", re.S | re.X)

TYPE_WORDS = {"int", "integer", "longint", "shortint", "byte", "bit", "logic", "reg",
              "real", "realtime", "shortreal", "string", "time", "event", "chandle"}
QUALIFIERS = {"automatic", "static", "const", "var", "rand", "randc", "local", "protected"}
KEYWORDS = TYPE_WORDS | QUALIFIERS | {
    "begin", "end", "if", "else", "for", "foreach", "while", "do", "repeat", "forever",
    "case", "casez", "casex", "endcase", "default", "fork", "join", "join_any", "join_none",
    "wait", "return", "break", "continue", "disable", "new", "null", "this", "super",
    "void", "signed", "unsigned", "inside", "unique", "unique0", "priority", "task",
    "function", "endtask", "endfunction", "input", "output", "inout", "ref", "posedge",
    "negedge", "edge", "or", "iff", "assert", "assume", "cover", "type"}
ASSIGN_OPS = {"=", "+=", "-=", "*=", "/=", "%=", "&=", "|=", "^=", "<<=", ">>=", "<<<=", ">>>=", "<="}
MUTATORS = {"push_back", "push_front", "pop_back", "pop_front", "delete", "insert",
            "shuffle", "sort", "rsort", "reverse"}


class Token:
    def __init__(self, kind, text, start, end, line):
        self.kind, self.text, self.start, self.end, self.line = kind, text, start, end, line

    def __repr__(self):
        return f"{self.text}@{self.line}"


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), match.start(), match.end(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens

# -----------------------------------------------------------------------------
# Statements
# -----------------------------------------------------------------------------


class Node:
    def __init__(self, kind, first, last, children=(), **extra):
        self.kind, self.first, self.last = kind, first, last
        self.children = list(children)
        self.__dict__.update(extra)

    def walk(self):
        yield self
        for child in self.children:
            yield from child.walk()


class Parser:
    def __init__(self, tokens):
        self.t = tokens

    def text(self, i):
        return self.t[i].text if i < len(self.t) else ""

    def match_close(self, i):
        pairs = {"(": ")", "[": "]", "{": "}"}
        stack = [pairs[self.text(i)]]
        i += 1
        while stack:
            text = self.text(i)
            if text in pairs:
                stack.append(pairs[text])
            elif text == stack[-1]:
                stack.pop()
            elif text == "":
                raise SyntaxError("unbalanced bracket")
            i += 1
        return i - 1

    def skip_label(self, i):
        if self.text(i) == ":":
            return i + 2
        return i

    def statement(self, i):
        text = self.text(i)
        if text in ("unique", "unique0", "priority"):
            node = self.statement(i + 1)
            node.first = i
            return node
        if text == "begin":
            first = i
            i = self.skip_label(i + 1)
            children = []
            while self.text(i) != "end":
                child = self.statement(i)
                children.append(child)
                i = child.last + 1
            last = i
            if self.text(i + 1) == ":":
                last = i + 2
            return Node("block", first, last, children)
        if text == "fork":
            first = i
            i = self.skip_label(i + 1)
            children = []
            while self.text(i) not in ("join", "join_any", "join_none"):
                child = self.statement(i)
                children.append(child)
                i = child.last + 1
            join = self.text(i)
            last = i + 2 if self.text(i + 1) == ":" else i
            return Node("fork", first, last, children, join=join)
        if text == "if":
            close = self.match_close(i + 1)
            then = self.statement(close + 1)
            children = [then]
            last = then.last
            if self.text(last + 1) == "else":
                other = self.statement(last + 2)
                children.append(other)
                last = other.last
            return Node("if", i, last, children, head=(i + 1, close))
        if text in ("for", "while", "repeat", "foreach"):
            close = self.match_close(i + 1)
            body = self.statement(close + 1)
            return Node("loop", i, body.last, [body], loop=text, head=(i + 1, close))
        if text == "forever":
            body = self.statement(i + 1)
            return Node("loop", i, body.last, [body], loop=text, head=(i + 1, i))
        if text == "do":
            body = self.statement(i + 1)
            j = body.last + 1
            if self.text(j) != "while":
                raise SyntaxError(f"line {self.t[i].line}: do without while")
            close = self.match_close(j + 1)
            return Node("loop", i, close + 1, [body], loop="do", head=(j + 1, close))
        if text in ("case", "casez", "casex"):
            close = self.match_close(i + 1)
            j = close + 1
            if self.text(j) in ("inside", "matches"):
                j += 1
            children = []
            while self.text(j) != "endcase":
                if self.text(j) == "default":
                    j += 1
                    if self.text(j) == ":":
                        j += 1
                else:
                    depth = 0
                    while not (depth == 0 and self.text(j) == ":"):
                        if self.text(j) in "([{":
                            j = self.match_close(j)
                        j += 1
                    j += 1
                child = self.statement(j)
                children.append(child)
                j = child.last + 1
            return Node("case", i, j, children, head=(i + 1, close))
        if text == "@":
            j = i + 1
            if self.text(j) == "(":
                j = self.match_close(j)
            else:
                while self.text(j + 1) == ".":
                    j += 2
            body = self.statement(j + 1)
            return Node("timing", i, body.last, [body], control="@")
        if text == "#":
            j = i + 1
            if self.text(j) == "(":
                j = self.match_close(j)
            body = self.statement(j + 1)
            return Node("timing", i, body.last, [body], control="#")
        if text == "wait":
            if self.text(i + 1) == "fork":
                return Node("timing", i, i + 2, [], control="wait fork")
            close = self.match_close(i + 1)
            body = self.statement(close + 1)
            return Node("timing", i, body.last, [body], control="wait")
        if text == ";":
            return Node("null", i, i)
        # A simple statement or a declaration, up to its semicolon
        j = i
        while self.text(j) != ";":
            if self.text(j) in ("(", "[", "{"):
                j = self.match_close(j)
            elif self.text(j) == "":
                raise SyntaxError(f"line {self.t[i].line}: no semicolon")
            j += 1
        return Node("simple", i, j)


# -----------------------------------------------------------------------------
# Files: tasks, functions and processes
# -----------------------------------------------------------------------------


class Routine:
    def __init__(self, path, kind, name, scope, header, body, tokens):
        self.path, self.kind, self.name, self.scope = path, kind, name, scope
        self.header, self.body, self.tokens = header, body, tokens
        self.ports = []
        self.locals = {}
        self.timed = False


def split_commas(tokens, first, last):
    parts = []
    start = first
    i = first
    parser = Parser(tokens)
    while i <= last:
        text = tokens[i].text
        if text in ("(", "[", "{"):
            i = parser.match_close(i)
        elif text == ",":
            parts.append((start, i - 1))
            start = i + 1
        i += 1
    if start <= last:
        parts.append((start, last))
    return parts


def declaration(tokens, first, last, user_types):
    """Names and types of a declaration statement, or None."""
    i = first
    while tokens[i].text in QUALIFIERS:
        i += 1
    text = tokens[i].text
    if text in TYPE_WORDS:
        type_first = i
        i += 1
        while tokens[i].text in ("signed", "unsigned"):
            i += 1
        while tokens[i].text == "[":
            i = Parser(tokens).match_close(i) + 1
    elif tokens[i].kind == "name" and text not in KEYWORDS:
        type_first = i
        i += 1
        while tokens[i].text == "::":
            i += 2
        if tokens[i].text == "#":
            i = Parser(tokens).match_close(i + 1) + 1
        while tokens[i].text == "[":
            i = Parser(tokens).match_close(i) + 1
        if tokens[i].kind != "name" or tokens[i].text in KEYWORDS:
            return None
    else:
        return None
    type_text = " ".join(t.text for t in tokens[type_first:i])
    names = []
    for part_first, part_last in split_commas(tokens, i, last - 1):
        if tokens[part_first].kind != "name":
            return None
        name = tokens[part_first].text
        rest = [t.text for t in tokens[part_first + 1:part_last + 1]]
        unpacked = ""
        if rest and rest[0] == "[":
            unpacked = "".join(rest[:rest.index("]") + 1]) if "]" in rest else "[]"
        names.append((name, type_text, unpacked, tokens[part_first].line))
    return names


def type_class(type_text, unpacked, user_types):
    if unpacked:
        inner = unpacked.strip("[]")
        if inner in ("", "$") or re.fullmatch(r"\$\s*:.*|[A-Za-z_]\w*(::\w+)?", inner) and not inner.isupper():
            return "array"
        return "fixed array"
    base = type_text.split()[0]
    if base in ("real", "realtime", "shortreal"):
        return "real"
    if base == "string":
        return "string"
    if base in ("int", "integer", "longint", "shortint", "byte", "time"):
        return "integer"
    if base in ("bit", "logic", "reg"):
        return "vector"
    if base == "event":
        return "event"
    return user_types.get(base.split("::")[-1], "other")


def parse_file(path, user_types):
    text = Path(path).read_text()
    tokens = tokenize(text)
    parser = Parser(tokens)
    routines = []
    scopes = []
    i = 0
    while i < len(tokens):
        word = tokens[i].text
        if word in ("package", "module", "interface", "program") and (i == 0 or tokens[i - 1].text != "virtual"):
            scopes.append((word, tokens[i + 1].text))
        elif word == "class" and (i == 0 or tokens[i - 1].text != "typedef"):
            j = i + 1
            if tokens[j].text in ("automatic", "static"):
                j += 1
            scopes.append(("class", tokens[j].text))
        elif word in ("endpackage", "endmodule", "endinterface", "endprogram", "endclass"):
            scopes.pop()
        elif word in ("task", "function") and tokens[i - 1].text not in ("extern", "pure"):
            if i > 0 and tokens[i - 1].kind == "string":
                i += 1
                continue
            j = i + 1
            depth_end = i + 1
            while tokens[depth_end].text not in (";", "("):
                depth_end += 1
            name_index = depth_end - 1
            ports = []
            header_end = depth_end
            if tokens[depth_end].text == "(":
                close = parser.match_close(depth_end)
                direction = "input"
                for port_first, port_last in split_commas(tokens, depth_end + 1, close - 1):
                    words = [t.text for t in tokens[port_first:port_last + 1]]
                    if words[0] in ("input", "output", "inout", "ref") or words[:2] == ["const", "ref"]:
                        direction = "ref" if "ref" in words[:2] else words[0]
                    stop = words.index("=") if "=" in words else len(words)
                    names = [k for k in range(port_first, port_first + stop) if tokens[k].kind == "name"
                             and tokens[k].text not in KEYWORDS]
                    port_name = tokens[names[-1]].text
                    type_tokens = [t for t in tokens[port_first:names[-1]]
                                   if t.text not in ("input", "output", "inout", "ref", "const")]
                    type_text = " ".join(t.text for t in type_tokens) or "logic"
                    unpacked = "[]" if "[" in words[names[-1] - port_first + 1:stop] else ""
                    ports.append((port_name, direction, type_text, unpacked))
                header_end = close + 1
            end_word = "end" + word
            k = header_end + 1
            body = []
            while tokens[k].text != end_word:
                node = parser.statement(k)
                body.append(node)
                k = node.last + 1
            scope = scopes[-1] if scopes else ("file", "")
            routine = Routine(path, word, tokens[name_index].text, scope, (i, header_end), body, tokens)
            routine.ports = ports
            for port_name, direction, type_text, unpacked in ports:
                routine.locals[port_name] = dict(type=type_text, kind=type_class(type_text, unpacked, user_types),
                                                 where="argument", line=tokens[i].line, direction=direction)
            routines.append(routine)
            i = k
        elif word in ("initial", "always", "always_ff", "always_comb", "always_latch", "final"):
            node = parser.statement(i + 1)
            scope = scopes[-1] if scopes else ("file", "")
            routine = Routine(path, "process", f"{word}@{tokens[i].line}", scope, (i, i), [node], tokens)
            routines.append(routine)
            i = node.last
        i += 1
    return tokens, routines


def user_types_of(paths):
    types = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bclass\s+(\w+)\s*;(.*?)\bendclass\b", text, re.S):
            if re.search(r"^\s*int\s+number\s*;", match.group(2), re.M):
                NUMBERED.add(match.group(1))
        tokens = tokenize(text)
        for i, token in enumerate(tokens):
            if token.text == "class" and (i == 0 or tokens[i - 1].text != "typedef"):
                j = i + 1
                if tokens[j].text in ("automatic", "static"):
                    j += 1
                types[tokens[j].text] = "handle"
            elif token.text == "typedef":
                j = i + 1
                kind = {"struct": "struct", "enum": "integer", "class": "handle"}.get(tokens[j].text, "vector")
                if tokens[j].text in ("struct", "enum", "union"):
                    depth_open = j
                    while tokens[depth_open].text != "{":
                        depth_open += 1
                    j = Parser(tokens).match_close(depth_open) + 1
                else:
                    while tokens[j + 1].text != ";":
                        j += 1
                types[tokens[j].text] = kind
    return types

# -----------------------------------------------------------------------------
# Facts of simple statements
# -----------------------------------------------------------------------------


def lvalue_root(tokens, i):
    """Root name of an lvalue starting at i, and the index after it."""
    if tokens[i].kind != "name" or tokens[i].text in KEYWORDS:
        return None, i
    root = tokens[i].text
    j = i + 1
    while True:
        if tokens[j].text == "[":
            j = Parser(tokens).match_close(j) + 1
        elif tokens[j].text == "." and tokens[j + 1].kind == "name":
            j += 2
        else:
            break
    return root, j


class Facts:
    def __init__(self):
        self.sets = []      # (name, token index)
        self.reads = []     # (name, token index)
        self.calls = []     # (callee, token index, has object)


def calls_in(tokens, first, last):
    """Calls between first and last: (name, index of the name, object path, argument spans)."""
    found = []
    parser = Parser(tokens)
    i = first
    while i <= last:
        token = tokens[i]
        if token.kind == "name" and token.text not in KEYWORDS and not token.text.startswith("$") \
                and tokens[i - 1].text not in ("::",) and i + 1 <= last + 1:
            # whole dotted path
            j = i
            path = [token.text]
            while tokens[j + 1].text == "." and tokens[j + 2].kind == "name":
                j += 2
                path.append(tokens[j].text)
            if tokens[i - 1].text == ".":
                i += 1
                continue
            if tokens[j + 1].text == "(" and tokens[i - 1].text != "'":
                close = parser.match_close(j + 1)
                arguments = split_commas(tokens, j + 2, close - 1)
                found.append((path[-1], j, path[:-1], arguments))
            elif tokens[j + 1].text == ";" and i == first:
                found.append((path[-1], j, path[:-1], []))
        i += 1
    return found


def simple_facts(tokens, node, routines_by_name, local_names):
    facts = Facts()
    first, last = node.first, node.last - 1
    written = set()

    # Assignment or increment
    root, after = lvalue_root(tokens, first)
    if tokens[first].text in ("++", "--"):
        root, after = lvalue_root(tokens, first + 1)
        if root:
            facts.sets.append((root, first + 1))
            facts.reads.append((root, first + 1))
            written.add(first + 1)
    elif root and tokens[after].text in ASSIGN_OPS | {"++", "--"}:
        facts.sets.append((root, first))
        written.add(first)
        if tokens[after].text != "=" and tokens[after].text != "<=":
            facts.reads.append((root, first))
    elif root and tokens[after - 1].text in MUTATORS and tokens[after - 2].text == ".":
        pass

    # Calls: outputs of tasks and functions, and mutating methods
    for name, index, path, arguments in calls_in(tokens, first, last):
        facts.calls.append((name, index, bool(path)))
        if name in MUTATORS and path:
            facts.sets.append((path[0], index))
            continue
        callees = routines_by_name.get(name, [])
        for position, (arg_first, arg_last) in enumerate(arguments):
            directions = set()
            if tokens[arg_first].text == "." and tokens[arg_first + 1].kind == "name":
                port = tokens[arg_first + 1].text
                for callee in callees:
                    directions |= {p[1] for p in callee.ports if p[0] == port}
                arg_first += 3
            else:
                for callee in callees:
                    if position < len(callee.ports):
                        directions.add(callee.ports[position][1])
            if directions & {"output", "inout", "ref"}:
                arg_root, _ = lvalue_root(tokens, arg_first)
                if arg_root:
                    facts.sets.append((arg_root, arg_first))
                    if directions & {"inout", "ref"} or "input" in directions:
                        facts.reads.append((arg_root, arg_first))
                    written.add(arg_first)
    # Built-in tasks that write their arguments
    for i in range(first, last + 1):
        if tokens[i].text in ("$value$plusargs", "$sscanf", "$fscanf"):
            close = Parser(tokens).match_close(i + 1)
            arguments = split_commas(tokens, i + 2, close - 1)
            skip = 1 if tokens[i].text == "$value$plusargs" else 2
            for arg_first, _ in arguments[skip:]:
                arg_root, _ = lvalue_root(tokens, arg_first)
                if arg_root:
                    facts.sets.append((arg_root, arg_first))
                    written.add(arg_first)

    # Reads: every other root name
    for i in range(first, last + 1):
        token = tokens[i]
        if token.kind == "name" and token.text in local_names and i not in written \
                and tokens[i - 1].text not in (".", "::"):
            facts.reads.append((token.text, i))
    return facts

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------


def gather(paths):
    user_types = user_types_of(paths)
    files = {}
    routines = []
    for path in paths:
        tokens, found = parse_file(path, user_types)
        files[path] = tokens
        routines += found
    by_name = {}
    for routine in routines:
        if routine.kind != "process":
            by_name.setdefault(routine.name, []).append(routine)
    return user_types, files, routines, by_name


def block_declarations(routine, user_types):
    """Locals declared in the routine's blocks, with the block that holds them."""
    tokens = routine.tokens
    for top in routine.body:
        for node in top.walk():
            children = node.children if node.kind == "block" else []
            if node is top and node.kind == "simple":
                children = [node]
            for child in children:
                if child.kind != "simple":
                    continue
                names = declaration(tokens, child.first, child.last, user_types)
                if names:
                    child.kind = "declaration"
                    for name, type_text, unpacked, line in names:
                        size = int(unpacked.strip("[]")) if unpacked.strip("[]").isdigit() else None
                        routine.locals.setdefault(name, dict(
                            type=type_text, kind=type_class(type_text, unpacked, user_types),
                            where="task" if node is top or child is top else "block",
                            line=line, block=node, direction=None, size=size))
    # Declarations at the top of the routine body
    for node in routine.body:
        if node.kind == "simple":
            names = declaration(tokens, node.first, node.last, user_types)
            if names:
                node.kind = "declaration"
                for name, type_text, unpacked, line in names:
                    size = int(unpacked.strip("[]")) if unpacked.strip("[]").isdigit() else None
                    routine.locals.setdefault(name, dict(
                        type=type_text, kind=type_class(type_text, unpacked, user_types),
                        where="task", line=line, block=None, direction=None, size=size))


def loop_variables(routine, user_types):
    tokens = routine.tokens
    for top in routine.body:
        for node in top.walk():
            if node.kind == "loop" and node.loop == "for":
                head_first, head_last = node.head
                parts = []
                start = head_first + 1
                for i in range(head_first + 1, head_last):
                    if tokens[i].text == ";":
                        parts.append((start, i))
                        start = i + 1
                if parts:
                    first, last = parts[0]
                    names = declaration(tokens, first, last, user_types) if first < last else None
                    if names:
                        for name, type_text, unpacked, line in names:
                            routine.locals.setdefault(name, dict(
                                type=type_text, kind=type_class(type_text, unpacked, user_types),
                                where="loop variable", line=line, block=node, direction=None))
            if node.kind == "loop" and node.loop == "foreach":
                head_first, head_last = node.head
                inner = [i for i in range(head_first, head_last) if tokens[i].text == "["]
                if inner:
                    close = Parser(tokens).match_close(inner[0])
                    for i in range(inner[0] + 1, close):
                        if tokens[i].kind == "name":
                            routine.locals.setdefault(tokens[i].text, dict(
                                type="int", kind="integer", where="loop variable", line=tokens[i].line,
                                block=node, direction=None))


def header_names(tokens, node, user_types):
    head_first, head_last = node.head
    names = set()
    if node.loop == "for":
        for i in range(head_first + 1, head_last):
            if tokens[i].text == ";":
                if i > head_first + 1:
                    found = declaration(tokens, head_first + 1, i, user_types)
                    names |= {n[0] for n in found or []}
                break
    elif node.loop == "foreach":
        inner = [i for i in range(head_first, head_last) if tokens[i].text == "["]
        if inner:
            close = Parser(tokens).match_close(inner[0])
            names |= {tokens[i].text for i in range(inner[0] + 1, close) if tokens[i].kind == "name"}
    return names


def declared_in_loop(routine, loop, user_types):
    """Names declared in the loop's own header, and names declared anywhere inside it."""
    tokens = routine.tokens
    own = header_names(tokens, loop, user_types)
    within = set()
    for node in loop.walk():
        if node is not loop and node.kind == "loop":
            within |= header_names(tokens, node, user_types)
        if node.kind == "declaration":
            found = declaration(tokens, node.first, node.last, user_types)
            within |= {n[0] for n in found or []}
    return own, within


def node_facts(routine, node, by_name, cache):
    key = id(node)
    if key in cache:
        return cache[key]
    tokens = routine.tokens
    names = set(routine.locals)
    facts = Facts()
    if node.kind == "simple":
        facts = simple_facts(tokens, node, by_name, names)
    elif node.kind in ("if", "case", "loop"):
        head_first, head_last = node.head
        fake = Node("simple", head_first + 1, head_last)
        head = simple_facts(tokens, fake, by_name, names)
        if node.kind == "loop" and node.loop == "for":
            head.sets = []
            head.reads = []
            for i in range(head_first + 1, head_last):
                if tokens[i].kind == "name" and tokens[i].text in names and tokens[i - 1].text not in (".", "::"):
                    following = tokens[i + 1].text
                    if following in ASSIGN_OPS | {"++", "--"} or tokens[i - 1].text in ("++", "--"):
                        head.sets.append((tokens[i].text, i))
                    if following not in ("=",):
                        head.reads.append((tokens[i].text, i))
        facts.sets += head.sets
        facts.reads += head.reads
        facts.calls += head.calls
    elif node.kind == "timing" and node.control == "wait":
        pass
    for child in node.children:
        sub = node_facts(routine, child, by_name, cache)
        facts.sets += sub.sets
        facts.reads += sub.reads
        facts.calls += sub.calls
    cache[key] = facts
    return facts


def is_timed(routine, node, timed_names, by_name, cache):
    if node.kind == "timing":
        return True
    if node.kind == "fork" and node.join == "join_none":
        return False
    if node.kind in ("simple",):
        facts = node_facts(routine, node, by_name, cache)
        return any(call[0] in timed_names for call in facts.calls)
    if node.kind in ("if", "case", "loop"):
        head_first, head_last = node.head
        for name, index, path, _ in calls_in(routine.tokens, head_first + 1, head_last - 1):
            if name in timed_names:
                return True
    return any(is_timed(routine, child, timed_names, by_name, cache) for child in node.children)


def analyse(paths):
    user_types, files, routines, by_name = gather(paths)
    global USER_TYPES, BY_NAME
    USER_TYPES = user_types
    BY_NAME = by_name
    caches = {}
    for routine in routines:
        block_declarations(routine, user_types)
        loop_variables(routine, user_types)
        caches[id(routine)] = {}

    # Timed tasks, to a fixed point
    timed_names = set()
    changed = True
    while changed:
        changed = False
        for routine in routines:
            if routine.kind != "task" or routine.timed:
                continue
            if any(is_timed(routine, node, timed_names, by_name, {}) for node in routine.body):
                routine.timed = True
                timed_names.add(routine.name)
                changed = True
    class_tasks = {r.name for r in routines if r.kind == "task" and r.scope[0] == "class" and r.timed}

    loops = []
    for routine in routines:
        cache = caches[id(routine)]
        tokens = routine.tokens
        after_index = {}
        for top in routine.body:
            for node in top.walk():
                if node.kind != "loop" or not is_timed(routine, node, timed_names, by_name, {}):
                    continue
                facts = node_facts(routine, node, by_name, cache)
                set_names = []
                for name, index in facts.sets:
                    if name in routine.locals and name not in set_names:
                        set_names.append(name)
                if not set_names:
                    continue
                own_header, within = declared_in_loop(routine, node, user_types)
                entries = []
                for name in set_names:
                    info = routine.locals[name]
                    own_loop_variable = name in own_header
                    inside = name in within
                    reads_in = sorted({tokens[i].line for n, i in facts.reads if n == name})
                    reads_after = []
                    if not inside and not own_loop_variable:
                        reads_after = sorted({tokens[i].line for top2 in routine.body
                                              for n, i in node_facts(routine, top2, by_name, cache).reads
                                              if n == name and i > node.last})
                    # Known faulty form: set, then a call of a timed class task later in the same body
                    set_points = [i for n, i in facts.sets if n == name]
                    method_calls = [i for callee, i, has_object in facts.calls
                                    if callee in class_tasks]
                    before_call = bool(routine.scope[0] == "class" and info["kind"] not in ("array", "fixed array")
                                       and node.loop != "do"
                                       and any(c > s for s in set_points for c in method_calls))
                    form = before_call and bool(reads_after)
                    entries.append(dict(
                        name=name, type=info["type"], kind=info["kind"], where=info["where"],
                        size=info.get("size"),
                        in_scope_after=not inside and not own_loop_variable,
                        own_loop_variable=own_loop_variable, declared_inside=inside and not own_loop_variable,
                        reads_in=reads_in, reads_after=reads_after, before_call=before_call, form=form))
                loops.append(dict(file=str(routine.path), routine=routine.name, kind=routine.kind,
                                  scope=f"{routine.scope[0]} {routine.scope[1]}", loop=node.loop,
                                  line=tokens[node.first].line, end_line=tokens[node.last].line,
                                  first=node.first, last=node.last, node=node, routine_obj=routine,
                                  locals=entries))
    return files, loops

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------


def probe_id(loop):
    return f"{Path(loop['file']).name}:{loop['line']}"


def command_list(paths, as_json=False):
    _, loops = analyse(paths)
    if as_json:
        rows = []
        for loop in loops:
            rows.append({k: v for k, v in loop.items() if k not in ("node", "routine_obj", "first", "last")})
        print(json.dumps(rows, indent=1))
        return
    for loop in loops:
        print(f"{probe_id(loop):24} {loop['scope']:22} {loop['kind']:8} {loop['routine']:24} {loop['loop']:7} "
              f"lines {loop['line']}-{loop['end_line']}")
        for entry in loop["locals"]:
            where = ("loop variable" if entry["own_loop_variable"] else
                     "declared in the loop" if entry["declared_inside"] else entry["where"])
            print(f"    {entry['name']:20} {entry['type']:26} {entry['kind']:8} {where:20} "
                  f"read in loop {','.join(map(str, entry['reads_in'])) or '-':16} "
                  f"after {','.join(map(str, entry['reads_after'])) or '-':16} "
                  f"{'FAULTY FORM' if entry['form'] else 'set before call' if entry['before_call'] else ''}")


FORMATS = {"integer": ("%0d", "{}"), "vector": ("%0h", "{}"), "real": ("%0.6f", "{}"),
           "string": ("'%s'", "{}"), "handle": ("%0b", "({} == null)"), "struct": ("%p", "{}"),
           "array": ("%0d", "{}.size()"), "fixed array": ("%p", "{}"), "event": None, "other": None,
           "numbered": ("%0d", "(({} == null) ? -1 : {}.number)")}
NUMBERED = set()


def probe_text(loop, where, include_loop_variables, only=None, call=None):
    parts = []
    values = []
    for entry in loop["locals"]:
        if only is not None and entry["name"] not in only:
            continue
        if entry["declared_inside"]:
            continue
        if entry["own_loop_variable"] and not include_loop_variables:
            continue
        if where == "after" and not entry["in_scope_after"]:
            continue
        kind = entry["kind"]
        if kind == "handle" and entry["type"].split()[0].split("::")[-1] in NUMBERED:
            kind = "numbered"
        if kind == "fixed array":
            size = entry.get("size")
            element = FORMATS.get(type_class(entry["type"], "", USER_TYPES))
            if not size or not element:
                continue
            for k in range(size):
                parts.append(f"{entry['name']}_{k}={element[0]}")
                values.append(element[1].replace("{}", f"{entry['name']}[{k}]"))
            continue
        form = FORMATS.get(kind)
        if entry["kind"] == "array" and "[$]" not in entry["type"] + "" and False:
            form = None
        if form is None:
            continue
        parts.append(f"{entry['name']}={form[0]}")
        values.append(form[1].replace("{}", entry["name"]))
    if not parts:
        return None
    if call:
        return (f'$display("LOCALPROBE {probe_id(loop)} {loop["routine"]} {where} call=%0.3f t=%0.3f {" ".join(parts)}", '
                f'{call}, $realtime, {", ".join(values)});')
    return (f'$display("LOCALPROBE {probe_id(loop)} {loop["routine"]} {where} t=%0.3f {" ".join(parts)}", '
            f'$realtime, {", ".join(values)});')


def fixed_arrays(loop):
    for entry in loop["locals"]:
        if entry["kind"] == "array":
            yield entry["name"]


def command_instrument(mode, out_dir, paths):
    files, loops = analyse(paths)
    edits = {path: [] for path in paths}
    for loop in loops:
        tokens = files[loop["file"]]
        # Fixed-size unpacked arrays have no size(): print nothing for them
        for entry in loop["locals"]:
            if entry["kind"] == "array":
                declared = entry["type"]
        if mode == "set":
            tracked = [e["name"] for e in loop["locals"] if not e["declared_inside"] and not e["own_loop_variable"]]
            call = f"probe_call_{loop['line']}"
            entry_text = probe_text(loop, "entry", False, tracked, call)
            if not entry_text:
                continue
            routine = loop["routine_obj"]
            edits[loop["file"]].append((tokens[loop["first"]].start,
                                        f"begin real {call}; {call} = $realtime; {entry_text} "))
            edits[loop["file"]].append((tokens[loop["last"]].end,
                                        f" {probe_text(loop, 'after', False, tracked, call)} end"))
            top_text = probe_text(loop, "top", False, tracked, call)
            body = loop["node"].children[0]
            if body.kind == "block":
                position = body.first
                if tokens[position + 1].text == ":":
                    position += 2
                for child in body.children:
                    if child.kind == "declaration":
                        position = child.last
                    else:
                        break
                edits[loop["file"]].append((tokens[position].end, f" {top_text}"))
            else:
                edits[loop["file"]].append((tokens[body.first].start, f"begin {top_text} "))
                edits[loop["file"]].append((tokens[body.last].end, " end"))
            cache = {}
            for node in loop["node"].walk():
                if node.kind != "simple":
                    continue
                facts = node_facts(routine, node, BY_NAME, cache)
                names = [n for n, _ in facts.sets if n in tracked]
                if not names:
                    continue
                set_text = probe_text(loop, "set", False, set(names), call)
                if not set_text:
                    continue
                edits[loop["file"]].append((tokens[node.first].start, "begin "))
                edits[loop["file"]].append((tokens[node.last].end, f" {set_text} end"))
            continue
        if mode == "after":
            text = probe_text(loop, "after", False)
            if not text:
                continue
            edits[loop["file"]].append((tokens[loop["first"]].start, "begin "))
            edits[loop["file"]].append((tokens[loop["last"]].end, f" {text} end"))
        else:
            text = probe_text(loop, "top", True)
            if not text:
                continue
            body = loop["node"].children[0]
            if body.kind == "block":
                position = body.first + 1
                if tokens[position].text == ":":
                    position += 2
                last_declaration = None
                for child in body.children:
                    if child.kind == "declaration":
                        last_declaration = child
                    else:
                        break
                if last_declaration is not None:
                    edits[loop["file"]].append((tokens[last_declaration.last].end, f" {text}"))
                else:
                    edits[loop["file"]].append((tokens[position - 1].end, f" {text}"))
            else:
                edits[loop["file"]].append((tokens[body.first].start, f"begin {text} "))
                edits[loop["file"]].append((tokens[body.last].end, " end"))
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    count = 0
    for path in paths:
        text = Path(path).read_text()
        for position, insert in sorted(edits[path], key=lambda e: e[0], reverse=True):
            text = text[:position] + insert + text[position:]
            count += 1
        (out / Path(path).name).write_text(text)
    print(f"{count} insertions, {sum(1 for e in edits.values() for _ in e) // 1} edits in {out}")


def probes(log):
    lines = []
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("LOCALPROBE "):
            lines.append(line)
    return lines


def bench_reads(listing):
    """Sites and locals that the bench reads after the loop, and in it."""
    after, inside = set(), set()
    for loop in json.loads(Path(listing).read_text()):
        site = f"{Path(loop['file']).name}:{loop['line']}"
        for entry in loop["locals"]:
            if entry["reads_after"]:
                after.add((site, entry["name"]))
            if entry["reads_in"]:
                inside.add((site, entry["name"]))
    return after, inside


def differing_names(a, b):
    first = dict(VALUE.findall(a.split(" t=", 1)[1]))
    second = dict(VALUE.findall(b.split(" t=", 1)[1]))
    return sorted(n for n in first if first.get(n) != second.get(n))


def command_compare(reference, other, listing=None):
    first = probes(reference)
    second = probes(other)
    by_site_first = {}
    by_site_second = {}
    for line in first:
        by_site_first.setdefault(" ".join(line.split()[1:4]), []).append(line)
    for line in second:
        by_site_second.setdefault(" ".join(line.split()[1:4]), []).append(line)
    differing = 0
    for site in sorted(set(by_site_first) | set(by_site_second)):
        a = by_site_first.get(site, [])
        b = by_site_second.get(site, [])
        same = a == b
        if not same:
            mismatch = next((k for k in range(min(len(a), len(b))) if a[k] != b[k]), min(len(a), len(b)))
            word = "DIFFER"
            if listing and mismatch < min(len(a), len(b)) and len(a) == len(b):
                after, inside = bench_reads(listing)
                read = after if site.split()[2] == "after" else inside
                names = set()
                for k in range(len(a)):
                    if a[k] != b[k]:
                        names |= set(differing_names(a[k], b[k])) - {"t"}
                if names and not any((site.split()[0], n.split("_")[0] if n not in
                                      {e for _, e in read} else n) in read for n in names):
                    word = "LATENT"
                print(f"{word} {site}: locals {', '.join(sorted(names))}"
                      f"{' not read there by the bench' if word == 'LATENT' else ''}")
            if word == "DIFFER":
                differing += 1
            print(f"{word} {site}: {len(a)} and {len(b)} probes, first difference at probe {mismatch}")
            if mismatch < len(a):
                print(f"   reference: {a[mismatch]}")
            if mismatch < len(b):
                print(f"   other:     {b[mismatch]}")
        else:
            print(f"SAME   {site}: {len(a)} probes")
    print(f"{len(first)} and {len(second)} probe lines, {differing} sites differ")
    return 1 if differing else 0


VALUE = re.compile(r"(\w+)=('\{[^}]*\}|'[^']*'|\S+)")


def command_consistent(log, listing=None):
    """Every entry, top and after probe against the entry values and the sets since."""
    after, inside = bench_reads(listing) if listing else (None, None)
    latent = 0
    state = {}
    wrong = 0
    checked = 0
    sites = {}
    for line in probes(log):
        words = line.split()
        site, where, call = words[1], words[3], words[4]
        values = dict(VALUE.findall(line.split(" t=", 1)[1].split(" ", 1)[1] if " " in line.split(" t=", 1)[1] else ""))
        key = (site, call)
        if where == "entry":
            state[key] = dict(values)
            continue
        if key not in state:
            print(f"NO ENTRY {line}")
            wrong += 1
            continue
        if where == "set":
            state[key].update(values)
            continue
        for name, value in values.items():
            checked += 1
            sites.setdefault(site, [0, 0])
            sites[site][0] += 1
            if state[key].get(name) != value:
                read = after if where == "after" else inside
                if read is not None and (site, name) not in read:
                    latent += 1
                    print(f"LATENT {site} {where} call {call} {words[5]}: {name} reads {value}, set "
                          f"{state[key].get(name)}, not read there by the bench")
                    continue
                wrong += 1
                sites[site][1] += 1
                if wrong <= 20:
                    print(f"WRONG {site} {where} call {call} {words[5]}: {name} reads {value}, set {state[key].get(name)}")
    for site, (count, bad) in sorted(sites.items()):
        print(f"{'WRONG' if bad else 'SAME'}   {site}: {count} reads, {bad} not the value set")
    print(f"{checked} reads checked, {wrong} not the value set, {latent} latent")
    return 1 if wrong or checked == 0 else 0


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    command = sys.argv[1]
    if command == "list":
        as_json = "--json" in sys.argv
        command_list([p for p in sys.argv[2:] if p != "--json"], as_json)
        return 0
    if command == "instrument":
        command_instrument(sys.argv[2], sys.argv[3], sys.argv[4:])
        return 0
    if command == "consistent":
        return command_consistent(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else None)
    if command == "compare":
        return command_compare(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) > 4 else None)
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
