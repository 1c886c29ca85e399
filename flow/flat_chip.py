#!/usr/bin/env python3
"""Flatten an assembled chip for flat timing: one netlist and one SPEF.

Usage:
  flat_chip.py --top TOP_V [--top-spef SPEF] --master NAME NETLIST SPEF|- ...
               --out-v FLAT_V --out-spef FLAT_SPEF

OpenSTA, given the top netlist, each master's netlist and each instance's
SPEF by read_spef -path, times a net that crosses an instance boundary with
the parasitics of one of its pieces only: the wire of the receiving
partition, and the whole of a feedthrough wire through a partition between,
are left out. This script joins the pieces instead. Every instance's cells
become cells of one module named INSTANCE/CELL, every net that crosses a
boundary becomes one net, and its SPEF network is the union of its pieces,
with each instance's port node tied to the ports it abuts (or to the top's
own extracted wire, where the top has one) by a 1 milliohm resistor.
Coupling capacitance is counted to ground on the net's own node, as OpenSTA
does when it reads a SPEF without -keep_capacitive_coupling.

Anything this script cannot read stops it with an error.
"""
import argparse
import re
import sys

PLAIN = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))", re.S)


class Fail(Exception):
    pass


def key_of_raw(raw):
    """Canonical key of a name as written without escapes."""
    return raw if PLAIN.match(raw) else '\\' + raw


def spef_unescape(text):
    """SPEF name -> (raw name, was escaped)."""
    if '\\' not in text:
        return text, False
    out = []
    i = 0
    while i < len(text):
        if text[i] == '\\' and i + 1 < len(text):
            out.append(text[i + 1])
            i += 2
        else:
            out.append(text[i])
            i += 1
    return ''.join(out), True


def spef_key(text):
    """Key of a SPEF net or instance name."""
    raw, escaped = spef_unescape(text)
    if escaped:
        return key_of_raw(raw)
    return raw


# Structural Verilog

def tokens(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    out = []
    pos = 0
    n = len(text)
    while pos < n:
        m = TOKEN.match(text, pos)
        if not m:
            break
        pos = m.end()
        esc, ident, const, num, ch = m.groups()
        if esc is not None:
            out.append(('id', key_of_raw(esc[1:])))
        elif ident is not None:
            out.append(('id', ident))
        elif const is not None:
            out.append(('const', const))
        elif num is not None:
            out.append(('num', int(num)))
        elif ch is not None and not ch.isspace():
            out.append(('p', ch))
    return out


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.dirs = {}           # port -> input/output/inout
        self.ranges = {}         # name -> (msb, lsb) or None
        self.cells = []          # (type, inst key, [(pin, [bits])])
        self.assigns = []        # (lhs bits, rhs bits)

    def bits(self, name):
        r = self.ranges.get(name)
        if r is None:
            return [name]
        msb, lsb = r
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, toks, path):
        self.t = toks
        self.i = 0
        self.path = path

    def peek(self, k=0):
        j = self.i + k
        return self.t[j] if j < len(self.t) else ('eof', None)

    def take(self):
        tok = self.peek()
        self.i += 1
        return tok

    def expect(self, kind, value=None):
        tok = self.take()
        if tok[0] != kind or (value is not None and tok[1] != value):
            raise Fail('%s: expected %s %s, found %s' % (self.path, kind, value or '', tok))
        return tok

    def is_p(self, ch):
        tok = self.peek()
        return tok[0] == 'p' and tok[1] == ch

    def range_opt(self):
        if not self.is_p('['):
            return None
        self.take()
        msb = self.expect('num')[1]
        self.expect('p', ':')
        lsb = self.expect('num')[1]
        self.expect('p', ']')
        return (msb, lsb)

    def modules(self):
        out = {}
        while self.peek()[0] != 'eof':
            tok = self.take()
            if tok == ('id', 'module'):
                m = self.module()
                out[m.name] = m
            else:
                raise Fail('%s: unexpected %s outside a module' % (self.path, tok))
        return out

    def declare(self, m, kind, ansi):
        """After input/output/inout/wire: [wire] [range] names."""
        if self.peek() == ('id', 'wire'):
            self.take()
        rng = self.range_opt()
        names = []
        while True:
            name = self.expect('id')[1]
            names.append(name)
            m.ranges[name] = rng
            if kind != 'wire':
                m.dirs[name] = kind
            if ansi:
                return names
            if self.is_p(','):
                self.take()
                continue
            self.expect('p', ';')
            return names

    def module(self):
        m = Module(self.expect('id')[1])
        if self.is_p('('):
            self.take()
            while not self.is_p(')'):
                tok = self.peek()
                if tok[0] == 'id' and tok[1] in ('input', 'output', 'inout'):
                    self.take()
                    m.ports += self.declare(m, tok[1], True)
                else:
                    m.ports.append(self.expect('id')[1])
                if self.is_p(','):
                    self.take()
            self.take()
        self.expect('p', ';')
        while True:
            tok = self.take()
            if tok == ('id', 'endmodule'):
                return m
            if tok[0] != 'id':
                raise Fail('%s: unexpected %s in module %s' % (self.path, tok, m.name))
            word = tok[1]
            if word in ('input', 'output', 'inout', 'wire'):
                self.declare(m, word, False)
            elif word == 'assign':
                lhs = self.expr(m)
                self.expect('p', '=')
                rhs = self.expr(m)
                self.expect('p', ';')
                if len(lhs) != len(rhs):
                    raise Fail('%s: assign widths differ in %s' % (self.path, m.name))
                m.assigns.append((lhs, rhs))
            else:
                inst = self.expect('id')[1]
                self.expect('p', '(')
                conns = []
                while not self.is_p(')'):
                    self.expect('p', '.')
                    pin = self.expect('id')[1]
                    self.expect('p', '(')
                    bits = [] if self.is_p(')') else self.expr(m)
                    self.expect('p', ')')
                    conns.append((pin, bits))
                    if self.is_p(','):
                        self.take()
                self.take()
                self.expect('p', ';')
                m.cells.append((word, inst, conns))

    def expr(self, m):
        """Bits of an expression, most significant first. A constant bit is
        ('const', '0' or '1')."""
        if self.is_p('{'):
            self.take()
            bits = []
            while True:
                bits += self.expr(m)
                if self.is_p(','):
                    self.take()
                    continue
                self.expect('p', '}')
                return bits
        tok = self.take()
        if tok[0] == 'const':
            width, rest = tok[1].split("'")
            base, digits = rest[0].lower(), rest[1:].replace('_', '')
            if base != 'b':
                value = int(digits, {'h': 16, 'd': 10}[base])
                digits = format(value, 'b')
            digits = digits.rjust(int(width), '0')[-int(width):]
            return [('const', d) for d in digits]
        if tok[0] != 'id':
            raise Fail('%s: unexpected %s in an expression in %s' % (self.path, tok, m.name))
        name = tok[1]
        if self.is_p('['):
            self.take()
            hi = self.expect('num')[1]
            if self.is_p(':'):
                self.take()
                lo = self.expect('num')[1]
                self.expect('p', ']')
                step = -1 if hi >= lo else 1
                return ['%s[%d]' % (name, i) for i in range(hi, lo + step, step)]
            self.expect('p', ']')
            return ['%s[%d]' % (name, hi)]
        return m.bits(name)


def read_verilog(path):
    with open(path) as f:
        return Parser(tokens(f.read()), path).modules()


# SPEF

class Spef:
    def __init__(self):
        self.units = {}
        self.names = {}
        self.nets = []   # (net token, conns [(kind, node, dir)], caps [(n1, n2|None, value)], res [(n1, n2, value)])


def read_spef(path):
    try:
        return read_spef_lines(path)
    except ValueError as error:
        raise Fail('%s: unread number (%s)' % (path, error))


def read_spef_lines(path):
    spef = Spef()
    section = None
    net = None
    with open(path) as f:
        for lineno, line in enumerate(f, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head.startswith('//'):
                continue
            if head in ('*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'):
                spef.units[head] = (float(fields[1]), fields[2].upper())
                continue
            if head == '*NAME_MAP':
                section = 'map'
                continue
            if head == '*PORTS':
                section = 'ports'
                continue
            if head == '*D_NET':
                net = (fields[1], [], [], [])
                section = 'net'
                continue
            if head == '*CONN':
                section = 'conn'
                continue
            if head == '*CAP':
                section = 'cap'
                continue
            if head == '*RES':
                section = 'res'
                continue
            if head == '*END':
                spef.nets.append(net)
                net = None
                section = None
                continue
            if head == '*R_NET' or head == '*INDUC':
                raise Fail('%s:%d: %s is not read by this script' % (path, lineno, head))
            if section == 'map':
                if head.startswith('*') and len(fields) == 2:
                    spef.names[head] = fields[1]
                    continue
                section = None
            if section == 'ports':
                if not head.startswith('*') or head.startswith('*') and head[1:].isdigit():
                    continue
                section = None
            if section == 'conn':
                if head in ('*P', '*I'):
                    net[1].append((head, fields[1], fields[2]))
                    continue
                raise Fail('%s:%d: unread connection line' % (path, lineno))
            if section == 'cap':
                if len(fields) == 3:
                    net[2].append((fields[1], None, float(fields[2])))
                elif len(fields) == 4:
                    net[2].append((fields[1], fields[2], float(fields[3])))
                else:
                    raise Fail('%s:%d: unread capacitance line' % (path, lineno))
                continue
            if section == 'res':
                if len(fields) != 4:
                    raise Fail('%s:%d: unread resistance line' % (path, lineno))
                net[3].append((fields[1], fields[2], float(fields[3])))
                continue
            if head.startswith('*') and section is None:
                continue   # header lines
            raise Fail('%s:%d: unread line' % (path, lineno))
    if net is not None:
        raise Fail('%s: last net has no *END' % path)
    return spef


def scale(units, kind):
    """Factor to ohms, picofarads."""
    value, unit = units.get(kind, (1.0, {'*C_UNIT': 'PF', '*R_UNIT': 'OHM'}[kind]))
    table = {'*C_UNIT': {'PF': 1.0, 'FF': 1e-3, 'NF': 1e3}, '*R_UNIT': {'OHM': 1.0, 'KOHM': 1e3}}
    if unit not in table[kind]:
        raise Fail('unit %s %s not read' % (kind, unit))
    return value * table[kind][unit]


# Union-find

class Sets:
    def __init__(self):
        self.parent = {}

    def find(self, x):
        parent = self.parent
        root = x
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(x, x) != root:
            parent[x], x = root, parent[x]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[rb] = ra
        return ra


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--top', required=True)
    ap.add_argument('--top-spef')
    ap.add_argument('--master', nargs=3, action='append', required=True, metavar=('NAME', 'NETLIST', 'SPEF'))
    ap.add_argument('--out-v', required=True)
    ap.add_argument('--out-spef', required=True)
    args = ap.parse_args()

    tops = read_verilog(args.top)
    top_name = 'chip' if 'chip' in tops else None
    if top_name is None:
        raise Fail('%s: no module chip' % args.top)
    top = tops[top_name]
    masters = {}
    spefs = {}
    for name, netlist, spef in args.master:
        modules = read_verilog(netlist)
        if name not in modules:
            raise Fail('%s: no module %s' % (netlist, name))
        masters[name] = modules[name]
        # A master without parasitics ("-") serves a dry run only.
        spefs[name] = read_spef(spef) if spef != '-' else Spef()

    # Every net bit that each master's netlist names
    known = {}
    for name, m in masters.items():
        bits = set()
        for port in m.ports:
            bits.update(m.bits(port))
        for name2, rng in m.ranges.items():
            bits.update(m.bits(name2))
        for _, _, conns in m.cells:
            bits.update(b for _, bb in conns for b in bb if not isinstance(b, tuple))
        known[name] = bits

    # Connectivity. A key is (scope, bit): scope '' for the top.
    sets = Sets()
    consts = {}
    instances = []
    top_bit_of = {}
    for kind, inst, conns in top.cells:
        if kind not in masters:
            raise Fail('%s: instance %s of %s, which has no netlist' % (args.top, inst, kind))
        if not PLAIN.match(inst):
            raise Fail('instance name %s is not a plain identifier' % inst)
        m = masters[kind]
        instances.append((inst, kind))
        for port, bits in conns:
            if port not in m.dirs:
                raise Fail('%s: %s has no port %s' % (args.top, kind, port))
            pbits = m.bits(port)
            if bits and len(bits) != len(pbits):
                raise Fail('%s: %s.%s is %d bits wide, connected to %d' % (args.top, inst, port, len(pbits), len(bits)))
            for pb, tb in zip(pbits, bits):
                if isinstance(tb, tuple):
                    consts[sets.find((inst, pb))] = tb[1]
                else:
                    sets.union(('', tb), (inst, pb))
                    top_bit_of[(inst, pb)] = tb
    for lhs, rhs in top.assigns:
        for a, b in zip(lhs, rhs):
            if isinstance(b, tuple):
                consts[sets.find(('', a))] = b[1]
            else:
                sets.union(('', a), ('', b))
    for inst, kind in instances:
        for lhs, rhs in masters[kind].assigns:
            for a, b in zip(lhs, rhs):
                if isinstance(a, tuple):
                    raise Fail('constant on the left of an assign in %s' % kind)
                if isinstance(b, tuple):
                    consts[sets.find((inst, a))] = b[1]
                else:
                    sets.union((inst, a), (inst, b))
    # Constants may have been recorded on roots that later merged.
    const_of = {}
    for root, value in consts.items():
        r = sets.find(root)
        if const_of.get(r, value) != value:
            raise Fail('a net is tied to both 0 and 1')
        const_of[r] = value

    # Names: a top port bit keeps its name, every other net is n<k>.
    port_bits = set()
    for port in top.ports:
        for b in top.bits(port):
            port_bits.add(b)
    name_of = {}
    for b in port_bits:
        r = sets.find(('', b))
        if r in name_of:
            raise Fail('top ports %s and %s are one net' % (name_of[r], b))
        name_of[r] = b
    counter = [0]

    def net_name(key):
        r = sets.find(key)
        if r in const_of:
            return None
        name = name_of.get(r)
        if name is None:
            name = 'n%d' % counter[0]
            counter[0] += 1
            name_of[r] = name
        return name

    def vname(name):
        return name if PLAIN.match(name) or re.match(r'^[A-Za-z_][A-Za-z0-9_$]*\[\d+\]$', name) else '\\' + name + ' '

    # Flat netlist
    body = []
    for inst, kind in instances:
        for ctype, cinst, conns in masters[kind].cells:
            raw = cinst[1:] if cinst.startswith('\\') else cinst
            parts = []
            for pin, bits in conns:
                if not bits:
                    parts.append('.%s()' % pin)
                    continue
                refs = []
                for b in bits:
                    if isinstance(b, tuple):
                        refs.append("1'b" + b[1])
                        continue
                    name = net_name((inst, b))
                    refs.append("1'b" + const_of[sets.find((inst, b))] if name is None else vname(name))
                parts.append('.%s(%s)' % (pin, refs[0] if len(refs) == 1 else '{' + ', '.join(refs) + '}'))
            body.append(' %s \\%s/%s  (%s);' % (ctype, inst, raw, ', '.join(parts)))
    with open(args.out_v, 'w') as f:
        f.write('// Flat chip for timing, written by flow/flat_chip.py from %s\n' % args.top)
        f.write('module chip (%s);\n' % ', '.join(top.ports))
        for port in top.ports:
            rng = top.ranges.get(port)
            f.write(' %s %s%s;\n' % (top.dirs[port], '[%d:%d] ' % rng if rng else '', port))
        for k in range(counter[0]):
            f.write(' wire n%d;\n' % k)
        f.write('\n'.join(body))
        f.write('\nendmodule\n')

    # Flat SPEF
    # Boundary nets: any net with a piece in the top or in two instances.
    scopes = {}
    for key in list(sets.parent.keys()):
        r = sets.find(key)
        scopes.setdefault(r, set()).add(key[0])
    for b in port_bits:
        scopes.setdefault(sets.find(('', b)), set()).add('')
    boundary = {r for r, s in scopes.items() if len(s) > 1 or '' in s}

    cap_scale = {k: scale(s.units, '*C_UNIT') for k, s in spefs.items()}
    res_scale = {k: scale(s.units, '*R_UNIT') for k, s in spefs.items()}
    out = open(args.out_spef, 'w')
    out.write('*SPEF "IEEE 1481-1998"\n*DESIGN "chip"\n*DATE "flat"\n*VENDOR "sawfish-pa"\n'
              '*PROGRAM "flow/flat_chip.py"\n*VERSION "1"\n*DESIGN_FLOW "PIN_CAP NONE"\n'
              '*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
              '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
    out.write('*PORTS\n')
    for port in top.ports:
        d = {'input': 'I', 'output': 'O', 'inout': 'B'}[top.dirs[port]]
        for b in top.bits(port):
            out.write('%s %s\n' % (b, d))
    out.write('\n')

    joined = {}       # root -> dict with conns, caps, res, junctions
    sub_count = {}    # root -> next internal node number

    def sub(root, name):
        k = sub_count.get(root, 1)
        sub_count[root] = k + 1
        return '%s:%d' % (name, k)

    def entry_of(root, name):
        return joined.setdefault(root, {'name': name, 'conns': [], 'caps': [], 'res': []})

    def junction_nodes(root, name):
        """Names each junction (a port node, kept as a tuple until the net is
        written) as an internal node of the net, the same one each time."""
        nodes = {}

        def node_of(node):
            if isinstance(node, tuple):
                if node not in nodes:
                    nodes[node] = sub(root, name)
                return nodes[node]
            return node
        return node_of

    stats = {'nets': 0, 'boundary': 0, 'coupling': 0}
    for inst, kind in instances:
        spef = spefs[kind]
        names = spef.names
        cs, rs = cap_scale[kind], res_scale[kind]
        prefix = inst + '/'
        for token, conns, caps, res in spef.nets:
            netname = names.get(token, token)
            local = spef_key(netname)
            root = sets.find((inst, local))
            if local not in known[kind]:
                raise Fail('%s net %s has no net in the netlist of %s' % (kind, netname, kind))
            fname = net_name((inst, local))
            if fname is None:
                continue   # a constant
            node_map = {}
            fconns = []
            for head, node, d in conns:
                if head == '*P':
                    pkey = spef_key(names.get(node, node))
                    jn = ('J', inst, pkey)
                    node_map[node] = jn
                else:
                    ref, pin = node.rsplit(':', 1)
                    iname = names.get(ref, ref)
                    full = prefix + iname + ':' + pin
                    node_map[node] = full
                    fconns.append('*I %s %s' % (full, d))
            fcaps = []
            fres = []

            def flat_node(node):
                if node in node_map:
                    return node_map[node]
                if ':' in node:
                    ref, k = node.rsplit(':', 1)
                    if ref == token or names.get(ref, ref) == netname:
                        m = sub(root, fname)
                        node_map[node] = m
                        return m
                return None

            for n1, n2, value in caps:
                a = flat_node(n1)
                if n2 is None:
                    fcaps.append((a, value * cs))
                    if a is None:
                        raise Fail('%s net %s: capacitance on node %s of another net' % (kind, netname, n1))
                    continue
                # Coupling goes to ground on this net's own node
                b = flat_node(n2)
                stats['coupling'] += 1
                if a is None and b is None:
                    raise Fail('%s net %s: coupling between two other nets' % (kind, netname))
                fcaps.append((a if a is not None else b, value * cs))
            for n1, n2, value in res:
                a, b = flat_node(n1), flat_node(n2)
                if a is None or b is None:
                    raise Fail('%s net %s: resistor to node of another net' % (kind, netname))
                fres.append((a, b, value * rs))
            stats['nets'] += 1
            if root in boundary:
                entry = entry_of(root, fname)
                entry['conns'] += fconns
                entry['caps'] += fcaps
                entry['res'] += fres
            else:
                # A port that the top leaves open is an end of this net only.
                own_node = junction_nodes(root, fname)
                write_net(out, fname, fconns, [(own_node(a), v) for a, v in fcaps],
                          [(own_node(a), own_node(b), v) for a, b, v in fres])

    # Top wires, where the top was extracted
    top_wired = set()
    if args.top_spef:
        tspef = read_spef(args.top_spef)
        cs, rs = scale(tspef.units, '*C_UNIT'), scale(tspef.units, '*R_UNIT')
        names = tspef.names
        for token, conns, caps, res in tspef.nets:
            netname = names.get(token, token)
            root = sets.find(('', spef_key(netname)))
            fname = net_name(('', spef_key(netname)))
            if fname is None:
                continue
            node_map = {}
            for head, node, d in conns:
                if head == '*P':
                    node_map[node] = spef_key(names.get(node, node))
                else:
                    ref, pin = node.rsplit(':', 1)
                    node_map[node] = ('J', names.get(ref, ref), spef_key(pin))

            def tnode(node):
                if node in node_map:
                    return node_map[node]
                ref, k = node.rsplit(':', 1)
                if ref == token or names.get(ref, ref) == netname:
                    m = sub(root, fname)
                    node_map[node] = m
                    return m
                return None
            entry = entry_of(root, fname)
            top_wired.add(('', spef_key(netname)))
            for n1, n2, value in caps:
                a = tnode(n1)
                if a is None and n2 is not None:
                    a = tnode(n2)
                if a is None:
                    raise Fail('top net %s: capacitance on another net' % netname)
                entry['caps'].append((a, value * cs))
            for n1, n2, value in res:
                a, b = tnode(n1), tnode(n2)
                if a is None or b is None:
                    raise Fail('top net %s: resistor to another net' % netname)
                entry['res'].append((a, b, value * rs))

    # Tie the junctions along each top net bit: the port nodes of the
    # instances it joins, which abut, and the top port. Ports of one
    # instance are joined only through that instance's own wire, so a
    # feedthrough keeps its resistance. A top net with its own extracted
    # wire is joined by that wire instead.
    by_top = {}
    for (inst, pb), tb in top_bit_of.items():
        by_top.setdefault(tb, []).append(('J', inst, pb))
    for tb, junctions in sorted(by_top.items()):
        r = sets.find(('', tb))
        if r in const_of or r not in boundary or ('', tb) in top_wired:
            continue
        entry = entry_of(r, net_name(('', tb)))
        chain = sorted(junctions)
        if tb in port_bits:
            chain.insert(0, tb)
        for a, b in zip(chain, chain[1:]):
            entry['res'].append((a, b, 0.001))

    for r, entry in joined.items():
        fname = entry['name']
        jn = junction_nodes(r, fname)
        conns = list(entry['conns'])
        pname = name_of.get(r)
        if pname in port_bits:
            d = {'input': 'I', 'output': 'O', 'inout': 'B'}[top.dirs[re.sub(r'\[\d+\]$', '', pname)]]
            conns.insert(0, '*P %s %s' % (pname, d))
        caps = [(jn(a), v) for a, v in entry['caps']]
        res = [(jn(a), jn(b), v) for a, b, v in entry['res']]
        write_net(out, fname, conns, caps, res)
        stats['boundary'] += 1
    out.close()
    sys.stderr.write('flat_chip: %d cells, %d nets, %d SPEF pieces, %d boundary nets joined, %d coupling capacitors grounded\n'
                     % (len(body), counter[0] + len(port_bits), stats['nets'], stats['boundary'], stats['coupling']))


def write_net(out, name, conns, caps, res):
    total = sum(v for _, v in caps)
    lines = ['*D_NET %s %.6g' % (name, total), '*CONN']
    lines += conns
    lines.append('*CAP')
    for k, (node, value) in enumerate(caps, 1):
        lines.append('%d %s %.6g' % (k, node, value))
    lines.append('*RES')
    for k, (a, b, value) in enumerate(res, 1):
        lines.append('%d %s %s %.6g' % (k, a, b, value))
    lines.append('*END\n')
    out.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    try:
        main()
    except Fail as error:
        sys.stderr.write('flat_chip: %s\n' % error)
        sys.exit(1)
