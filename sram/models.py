"""Shared device models for a large netlist of the kit's transistors.

The kit defines each transistor as a subcircuit whose model cards take the
instance's width, length and multiplier. ngspice therefore makes a private copy
of every model card for every transistor: for the SRAM macro's 80,000
transistors that took more than 30 minutes before the first time step, and
each step then evaluated the devices one model at a time.

This module writes the same devices as plain MOSFET instances of global model
cards, one set of cards for each distinct geometry of each device. Every
parameter keeps the kit's own expression; only the subcircuit's local
parameters (width, length, multiplier and those derived from them) are
replaced by the instance's values, so ngspice computes the same numbers once
per geometry instead of once per transistor. The kit's files are read where
they lie and the cards are written into the build folder at run time.

transform() returns the netlist text with its device calls rewritten and the
model text that goes with it. same_devices() in check_models.py runs a cell of
the macro both ways and compares the waveforms."""
import os, re

COMBINED = "/opt/pdk/sky130A/libs.tech/combined"
LIBFILE = os.path.join(COMBINED, "sky130.lib.spice")

def logical_lines(path):
    """The file's lines with continuations joined and comments dropped."""
    out = []
    with open(path, errors="replace") as f:
        for raw in f:
            line = raw.rstrip("\n")
            s = line.strip()
            if not s or s.startswith("*"):
                continue
            if s.startswith("+"):
                if out:
                    out[-1] += " " + s[1:]
                continue
            out.append(s)
    return out

def include_path(base, arg):
    arg = arg.strip().strip('"').strip("'")
    return os.path.normpath(os.path.join(os.path.dirname(base), arg))

def corner_files(corner, libfile=LIBFILE):
    """Every file that '.lib LIBFILE corner' reads, in order."""
    files, seen = [], set()
    def walk(path, section=None):
        inside = section is None
        for line in logical_lines(path):
            low = line.lower()
            if section is not None:
                if low.startswith(".lib ") and len(line.split()) == 2 and line.split()[1].lower() == section:
                    inside = True
                    continue
                if low.startswith(".endl"):
                    if inside:
                        return
                    continue
                if not inside:
                    continue
            if low.startswith(".include"):
                p = include_path(path, line.split(None, 1)[1])
                if p not in seen:
                    seen.add(p)
                    files.append(p)
                    walk(p)
            elif low.startswith(".lib ") and len(line.split()) == 3:
                _, f2, sec = line.split()
                walk(include_path(path, f2), sec.lower())
    walk(libfile, corner.lower())
    return files

class Device:
    """One of the kit's transistor subcircuits: ports, local parameters, the
    MOSFET line and its model cards."""
    def __init__(self, name, ports, header_params, lines):
        self.name, self.ports = name, ports
        self.params = dict(header_params)   # name -> expression text, in order
        self.mline, self.models = None, []
        for line in lines:
            low = line.lower()
            if low.startswith(".param"):
                for k, v in split_params(line[6:]):
                    self.params[k] = v
            elif low.startswith("m"):
                if self.mline is not None:
                    raise ValueError(f"{name}: more than one transistor")
                self.mline = line
            elif low.startswith(".model"):
                self.models.append(line)
            else:
                raise ValueError(f"{name}: line not understood: {line[:60]}")
        if self.mline is None or not self.models:
            raise ValueError(f"{name}: no transistor or no model")

PARAM_RE = re.compile(r"([A-Za-z_][\w.]*)\s*=\s*(\{[^}]*\}|'[^']*'|\"[^\"]*\"|[^\s=]+)")

def split_params(text):
    return [(k.lower(), v) for k, v in PARAM_RE.findall(text)]

def find_devices(names, corner):
    """The subcircuit definitions of the named devices in the corner's files."""
    want = {n.lower() for n in names}
    found = {}
    for path in corner_files(corner):
        lines = logical_lines(path)
        i = 0
        while i < len(lines):
            line = lines[i]
            if line.lower().startswith(".subckt"):
                words = line.split()
                name = words[1].lower()
                j = i + 1
                while not lines[j].lower().startswith(".ends"):
                    j += 1
                if name in want and name not in found:
                    head = [w for w in words[2:] if "=" not in w]
                    hp = split_params(" ".join(words[2:]))
                    found[name] = Device(name, head, hp, lines[i + 1:j])
                i = j + 1
            else:
                i += 1
    missing = want - set(found)
    if missing:
        raise SystemExit(f"device models not found at {corner}: {sorted(missing)}")
    return found

def strip_value(v):
    v = v.strip()
    if v[:1] in "{'\"" and v[-1:] in "}'\"":
        return v[1:-1]
    return v

def substitute(expr, env):
    """Replace the local names in an expression by their values, in brackets."""
    def rep(m):
        name = m.group(0)
        key = name.lower()
        if key in env:
            return "(" + env[key] + ")"
        return name
    return re.sub(r"(?<![\w.])[A-Za-z_]\w*(?![\w(])", rep, expr)

def local_env(dev, inst):
    """Values of the subcircuit's local parameters for one instance: the
    instance's own, then the defaults, each reduced to global names."""
    raw = dict(dev.params)
    for k, v in inst.items():
        raw[k] = v
    env = {}
    for k in raw:            # in definition order; later ones use earlier ones
        env[k] = substitute(strip_value(raw[k]), env)
    for _ in range(4):       # a default that names a later parameter
        env = {k: substitute(strip_value(raw[k]), env) for k in raw}
    return env

def number(text):
    t = text.strip().lower()
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9}
    m = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)(meg|[fpnumkg])?", t)
    if not m:
        return None
    return float(m.group(1)) * (scale[m.group(2)] if m.group(2) else 1.0)

def bin_range(card):
    """lmin, lmax, wmin, wmax of a model card, in metres, where numeric."""
    got = {}
    for k, v in split_params(card):
        if k in ("lmin", "lmax", "wmin", "wmax"):
            got[k] = number(strip_value(v))
    return got

def model_cards(dev, env, tag):
    """The device's model cards with local names replaced, renamed to tag.N,
    keeping only the bins whose length range holds the instance's length."""
    l_m = number(env.get("l", "1")) if number(env.get("l", "1")) is not None else None
    out = []
    for card in dev.models:
        words = card.split(None, 3)
        name, kind = words[1], words[2]
        rest = words[3] if len(words) > 3 else ""
        base, _, suffix = name.partition(".")
        if l_m is not None:
            r = bin_range(rest)
            lmin, lmax = r.get("lmin"), r.get("lmax")
            ll = l_m * 1e-6           # the kit's scale option: lengths in um
            if lmin is not None and lmax is not None and not (lmin - 1e-12 <= ll < lmax + 1e-12):
                continue
        def fix(m):
            k, v = m.group(1), m.group(2)
            if v[:1] in "{'\"":
                return f"{k} = {{{substitute(strip_value(v), env)}}}"
            return f"{k} = {v}"
        body = PARAM_RE.sub(fix, rest)
        new = tag + ("." + suffix if suffix else "")
        out.append(f".model {new} {kind} {body}")
    if not out:
        raise ValueError(f"{dev.name}: no bin for l = {env.get('l')}")
    return out

def mos_line(dev, env, inst_name, nodes, tag, mult):
    """The device's transistor line for one instance, on its nodes."""
    words = dev.mline.split()
    # Mname d g s b model params
    ports = words[1:1 + len(dev.ports)]
    portmap = {p.lower(): n for p, n in zip(dev.ports, nodes)}
    mapped = [portmap.get(p.lower(), p) for p in ports]
    rest = " ".join(words[2 + len(dev.ports):])
    def fix(m):
        k, v = m.group(1), m.group(2)
        return f"{k}={{{substitute(strip_value(v), env)}}}"
    body = PARAM_RE.sub(fix, rest)
    m = f" m={{{mult}}}" if mult not in ("1", "1.0") else ""
    return f"M{inst_name} {' '.join(mapped)} {tag} {body}{m}"

def transform(netlist_text, corner):
    """Rewrite every call of a kit transistor in the netlist as a MOSFET of
    shared model cards. Returns (netlist, models)."""
    lines = netlist_text.splitlines()
    joined = []
    for line in lines:
        # a trailing comment, such as the extractor's '**FLOATING'
        if "**" in line and not line.lstrip().startswith("*"):
            line = line[:line.index("**")].rstrip()
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:]
        else:
            joined.append(line)
    calls = {}
    for line in joined:
        if line[:1] in "xX":
            words = line.split()
            pos = [w for w in words[1:] if "=" not in w]
            if not pos:
                continue
            cell = pos[-1]
            if cell.lower().startswith("sky130_fd_pr__"):
                calls.setdefault(cell.lower(), 0)
                calls[cell.lower()] += 1
    devices = find_devices(calls, corner)
    groups, cards, out = {}, [], []
    for line in joined:
        words = line.split()
        if not words or line[:1] not in "xX":
            out.append(line)
            continue
        pos = [w for w in words[1:] if "=" not in w]
        cell = pos[-1].lower() if pos else ""
        if cell not in devices:
            out.append(line)
            continue
        dev = devices[cell]
        nodes = pos[:-1]
        inst = {k: v for k, v in split_params(" ".join(w for w in words[1:] if "=" in w))}
        mult = strip_value(inst.pop("m", "1"))
        if "mult" in inst:
            mult = f"({mult})*({strip_value(inst.pop('mult'))})"
        inst["mult"] = mult
        env = local_env(dev, inst)
        # model cards depend only on the names they use
        used = set()
        for card in dev.models:
            for k, v in split_params(card):
                if v[:1] in "{'\"":
                    used |= {n.lower() for n in re.findall(r"[A-Za-z_]\w*", v)}
        key_env = {k: env[k] for k in sorted(env) if k in used or k == "l"}
        key = (cell, tuple(sorted(key_env.items())))
        if key not in groups:
            tag = f"{cell}__g{len(groups)}"
            groups[key] = tag
            cards += model_cards(dev, env, tag)
        out.append(mos_line(dev, env, words[0], nodes, groups[key], mult))
    header = ["* shared model cards, one set per device geometry (sram/models.py)"]
    return "\n".join(out) + "\n", "\n".join(header + cards) + "\n"

def wrap(text, cell, ports_from):
    """A flat extraction as one subcircuit, with the ports in the order of the
    kit's own netlist. Every port must be a net of the extraction."""
    ports = None
    for line in logical_lines(ports_from):
        w = line.split()
        if w[0].lower() == ".subckt" and w[1] == cell:
            ports = w[2:]
            break
    if not ports:
        raise SystemExit(f"no .subckt {cell} in {ports_from}")
    body = [l for l in text.splitlines() if not l.lower().startswith((".end", ".subckt"))]
    nets = set()
    for l in body:
        if l[:1] in "XxCcRrMm":
            nets.update(l.split()[1:5])
    missing = [p for p in ports if p not in nets]
    if missing:
        raise SystemExit(f"ports that are no net of the extraction: {missing[:8]}")
    return "\n".join([f".subckt {cell} " + " ".join(ports)] + body + [".ends", ""])

def main():
    import argparse
    ap = argparse.ArgumentParser(description="write a netlist with shared model cards")
    ap.add_argument("netlist")
    ap.add_argument("--corner", required=True, help="section of the kit's sky130.lib.spice: ss, tt or ff")
    ap.add_argument("--out", required=True, help="the rewritten netlist, with its cards first")
    ap.add_argument("--wrap", default=None, help="a flat netlist: wrap it as this subcircuit")
    ap.add_argument("--ports-from", default=None, help="the netlist whose .subckt line gives the ports")
    a = ap.parse_args()
    text = open(a.netlist).read()
    if a.wrap:
        text = wrap(text, a.wrap, a.ports_from)
    net, cards = transform(text, a.corner)
    with open(a.out, "w") as f:
        f.write(f"* {os.path.basename(a.netlist)} with shared model cards for the {a.corner} corner;\n"
                f"* generated by sram/models.py from the kit's combined models, do not edit\n")
        f.write(cards)
        f.write(net)

if __name__ == "__main__":
    main()
