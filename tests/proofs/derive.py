#!/usr/bin/env python3
# Units of the mutant proofs, derived from the RTL: derive.py RTL_DIR OUT_DIR
import pathlib
import re
import sys

GATE = re.compile(r'\n[ \t]*ofu_clock_gate\s+(\w+)\s*\((.*?)\);', re.S)
PIN = re.compile(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)')
PORT = re.compile(r'^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$', re.M)
PARAMETER = re.compile(r'parameter\s+int\s+(\w+)\s*=\s*(\d+)')


def fail(message):
    sys.exit(f'derive: {message}')


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f'{what}: the RTL has {count} copies of "{old.strip().splitlines()[0]}", not one')
    return text.replace(old, new)


def ungate(text, unit):
    """Each clock gate becomes an enable of the flip-flops on its gated clock."""
    for match in list(GATE.finditer(text)):
        pins = dict((name, ' '.join(value.split())) for name, value in PIN.findall(match.group(2)))
        if set(pins) != {'clk', 'enable', 'reset', 'test_enable', 'gated_clk'} or pins['clk'] != 'clk':
            fail(f'{unit}: clock gate {match.group(1)} is not on clk with the usual pins')
        clock = pins['gated_clk']
        edge = re.compile(r'always_ff\s*@\(posedge\s+' + re.escape(clock) + r'\)')
        if len(edge.findall(text)) == 0:
            fail(f'{unit}: nothing is clocked by {clock}')
        if len(re.findall(r'\.gated_clk\s*\(\s*' + re.escape(clock) + r'\s*\)', text)) != 1:
            fail(f'{unit}: {clock} comes from more than one gate')
        open_when = '({}) || ({}) || ({})'.format(pins['enable'], pins['reset'], pins['test_enable'])
        text = text.replace(match.group(0), '')
        text = edge.sub(f'always_ff @(posedge clk) if ({open_when})', text)
    if 'ofu_clock_gate' in text:
        fail(f'{unit}: a clock gate was left')
    return text


def rename(text, module, name):
    text, count = re.subn(r'^module\s+' + module + r'\b', 'module ' + name, text, count=1, flags=re.M)
    if count != 1:
        fail(f'no module {module}')
    return text


def ports(text, module):
    start = text.index('module ' + module)
    header = text[start:text.index(');', start)]
    found = PORT.findall(header)
    if not found or len(found) != len(re.findall(r'\b(input|output|inout)\b', header)):
        fail(f'{module}: ports that this script cannot read')
    return [(direction, width or '', name) for direction, width, name in found]


def parameters(text, module):
    start = text.index('module ' + module)
    header = text[start:text.index(');', start)]
    return PARAMETER.findall(header)


# Changes, each from exact RTL text, so that a change to these lines stops the
# run instead of leaving a stale mutant.

LOADER_CHAIN = """\
    end else if (take) begin
      tile_active_next = 1'b1;
      beat_index_next  = index + 9'd1;
    end
"""

# Mutant 101 takes tile_drop as 0 in this chain for beat_index_next alone
MUTANT_101 = LOADER_CHAIN + """\
    beat_index_next = tile_end ? beat_index : (take ? index + 9'd1 : beat_index);
"""

# The next tile reads the beat index register itself, which an end or a drop
# clears, so the index that the mutant leaves after a drop is read.
BAD_101 = LOADER_CHAIN + """\
    beat_index_next = tile_end ? 9'd0 : (take ? index + 9'd1 : beat_index);
"""

SCHEDULER_LEVEL0 = """\
    end else if (start_level0) begin
      grp_slot  <= level0_slot;
      grp_level <= 2'd0;
      grp_gx    <= level0_gx;
      grp_gy    <= level0_gy;
      grp_last  <= level0_last;
    end
"""

# Mutant 105 holds 1 in grp_level[1] in cycles without a start
MUTANT_105 = SCHEDULER_LEVEL0.replace("    end\n", "    end else begin\n      grp_level[1] <= 1'b1;\n    end\n")

BAD_105 = MUTANT_105.replace("grp_level <= 2'd0;", "grp_level <= 2'd2;")

MEDIAN_RESULT = "assign result_valid = sort_valid[STAGES-1] && advance;"

MEDIAN_MOVE = 'assign move      = word_complete && (!write_full || write_issue);'

MEDIAN_PORTS = "module ofu_median (\n"

MUTANT_30 = (MEDIAN_RESULT, 'assign result_valid = sort_valid[STAGES-1];', 'mutant 30')

# A finished word moves to the write register only once the register is
# empty, a cycle later than in the RTL, so that three refused cycles stall the
# network. The proofs take it on both sides.
BAD_30 = (MEDIAN_MOVE, 'assign move      = word_complete && !write_full;', 'bad variant of 30')

CENSUS_ISSUE = """\
    if (grp_start) begin
      issue_level <= grp_level;
"""

LEVEL1_WRITE = """\
        if (look_mean_select[pair][column]) begin
          level1_pixel[column] <= rounded_mean(look_upper[pair], look_sum[pair]);
        end
"""


def stuck_bit3(pair):
    """Bit 5 of the sum, bit 3 of the mean, stuck at 1 on one pair's port into level 1 column 6."""
    mean = 'rounded_mean(look_upper[pair], look_sum[pair])'
    return replace_once(LEVEL1_WRITE, f'<= {mean};',
                        f"<= ((pair == {pair}) && (column == 6)) ? ({mean} | 8'h08) : {mean};", 'mutant 15')


MUTANT_15 = (LEVEL1_WRITE, stuck_bit3(3), 'mutant 15')

# Pair 1 writes the mean of column 6 in every odd window row of the tile.
BAD_15 = (LEVEL1_WRITE, stuck_bit3(1), 'bad variant of 15')

LEVEL2_WRITE = """\
    if (ref_quad_valid) begin
      for (int pair = 0; pair < 16; pair++) begin
        if (ref_quad_row[0]) begin
          ref_level2_pixel[pair] <= rounded_mean(ref_upper_quad[pair], ref_quad_sum[pair]);
        end else begin
          ref_upper_quad[pair] <= ref_quad_sum[pair];
        end
      end
    end
"""

# Mutant 112 takes ref_quad_valid as 1 in the write enable of ref_upper_quad alone, so the upper quad row is also
# written whenever the gate is open without a valid row: in quad start cycles and in reset.
MUTANT_112 = (LEVEL2_WRITE, """\
    for (int pair = 0; pair < 16; pair++) begin
      if (ref_quad_valid && ref_quad_row[0]) begin
        ref_level2_pixel[pair] <= rounded_mean(ref_upper_quad[pair], ref_quad_sum[pair]);
      end
      if (!ref_quad_row[0]) begin
        ref_upper_quad[pair] <= ref_quad_sum[pair];
      end
    end
""", 'mutant 112')

# The same stuck bit in the level 2 row's write enable too. A reset between the start of a lower row and its valid
# cycle then writes ref_level2_data, which the RTL leaves alone.
BAD_112 = (LEVEL2_WRITE, """\
    for (int pair = 0; pair < 16; pair++) begin
      if (ref_quad_row[0]) begin
        ref_level2_pixel[pair] <= rounded_mean(ref_upper_quad[pair], ref_quad_sum[pair]);
      end else begin
        ref_upper_quad[pair] <= ref_quad_sum[pair];
      end
    end
""", 'bad variant of 112')

DECIMATOR_PORTS = "module ofu_decimator (\n"

DECIMATOR_BUSY = "assign busy = ref_sum_valid || ref_look_valid || ref_quad_start || ref_quad_valid;"

# A loader whose tile and beat position survive a core reset, so that reference rows go on from where the reset
# found them.
LOADER_RESET = """\
    if (rst) begin
      tile_active     <= 1'b0;
      discard         <= 1'b0;
"""

BEAT_POSITION_RESET = """\
    if (rst) begin
      beat_index      <= '0;
      in_reference    <= 1'b0;
      reference_count <= 8'(-CURRENT_BEATS);
    end else begin
"""

STALE_ROWS = [(LOADER_RESET, "    if (rst) begin\n      discard         <= 1'b0;\n", 'stale rows'),
              (BEAT_POSITION_RESET, "    if (rst) begin\n    end else begin\n", 'stale rows')]

UNITS = {
    'loader': ('ofu_loader', {
        'gold': ('gold', []),
        'stale': ('gold', STALE_ROWS),
        'mutant': ('mutant', [(LOADER_CHAIN, MUTANT_101, 'mutant 101')]),
        'bad': ('mutant', [(LOADER_CHAIN, BAD_101, 'bad variant of 101'),
                           ("index           = first_beat ? 9'd0 : beat_index;", 'index           = beat_index;',
                            'bad variant of 101')]),
    }),
    'scheduler': ('ofu_scheduler', {
        'gold': ('gold', []),
        'mutant': ('mutant', [(SCHEDULER_LEVEL0, MUTANT_105, 'mutant 105')]),
        'bad': ('mutant', [(SCHEDULER_LEVEL0, BAD_105, 'bad variant of 105')]),
    }),
    'median': ('ofu_median', {
        'gold': ('gold', []),
        'mutant': ('mutant', [MUTANT_30]),
        'bad': ('mutant', [MUTANT_30, BAD_30]),
        'bad_rtl': ('gold', [BAD_30]),
    }),
    'fetch': ('ofu_fetch', {
        'gold': ('gold', []),
        'bad': ('gold', [('origin_level <= issue_level;', 'origin_level <= grp_level;', 'bad fetch')]),
    }),
    'decimator': ('ofu_decimator', {
        'gold': ('gold', []),
        'mutant': ('mutant', [MUTANT_15]),
        'bad': ('mutant', [BAD_15]),
        'mutant112': ('mutant', [MUTANT_112]),
        'bad112': ('mutant', [BAD_112]),
    }),
    'census': ('ofu_census', {
        'gold': ('gold', []),
        'bad': ('gold', [(CENSUS_ISSUE, "    if (track[1]) begin\n      issue_level <= grp_level;\n    end\n"
                 "    if (grp_start) begin\n", 'bad census')]),
    }),
}

# The median tells when a result waits in the last stage while the network
# stalls, the one state in which mutant 30 acts.
STALL_PORT = (MEDIAN_PORTS, MEDIAN_PORTS + "  output logic        result_stalled,\n", 'stall port')
STALL_LOGIC = (MEDIAN_RESULT, MEDIAN_RESULT + "\n  assign result_stalled = sort_valid[STAGES-1] && !advance;",
               'stall port')


# The decimator shows the selects of the four pairs' ports into level 1 column 6.
SELECT_PORT = (DECIMATOR_PORTS, DECIMATOR_PORTS + "  output logic [3:0]   mean_select_column6,\n", 'select port')
SELECT_LOGIC = (DECIMATOR_BUSY, DECIMATOR_BUSY + """

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      mean_select_column6[pair] = look_mean_select[pair][6];
    end
  end""", 'select port')


# It also shows the level 1 reference row that it folds into level 2, and the cycle that folds it.
FOLD_PORT = (DECIMATOR_PORTS,
             DECIMATOR_PORTS + "  output logic         fold_valid,\n  output logic [4:0]   fold_row,\n", 'fold port')
FOLD_LOGIC = (DECIMATOR_BUSY, DECIMATOR_BUSY + "\n  assign fold_valid = ref_quad_valid;"
              "\n  assign fold_row   = ref_quad_row;", 'fold port')


def derive(rtl, out, unit, module, variant, role, edits):
    text = (rtl / f'{module}.sv').read_text()
    if unit == 'median':
        edits = [STALL_PORT, STALL_LOGIC] + edits
    if unit == 'decimator':
        edits = [SELECT_PORT, SELECT_LOGIC, FOLD_PORT, FOLD_LOGIC] + edits
    for old, new, what in edits:
        text = replace_once(text, old, new, what)
    text = ungate(text, module)
    text = rename(text, module, f'{unit}_{role}')
    header = f'// {module} from the RTL, {variant}, clock gates as enables, written by tests/proofs/derive.py\n'
    (out / f'{unit}_{variant}.sv').write_text(header + text)
    return text


def declarations(unit_ports, suffixes):
    lines = []
    for direction, width, name in unit_ports:
        if direction == 'output':
            names = ', '.join(f'{name}_{suffix}' for suffix in suffixes)
            lines.append(f'  logic {width} {names};')
    return lines


def instance(module, label, unit_ports, suffix, override=None):
    override = override or {}
    pins = []
    for direction, width, name in unit_ports:
        net = override.get(name, name if direction == 'input' else f'{name}_{suffix}')
        pins.append(f'.{name}({net})')
    return f'  {module} {label} ({", ".join(pins)});'


def header_lines(name, unit_ports, params, extra=(), skip=(), generic=()):
    inputs = [f'  input logic {width} {port}' for direction, width, port in unit_ports
              if direction == 'input' and port not in skip]
    lines = ['// written by tests/proofs/derive.py']
    if generic:
        lines.append(f'module {name} #(')
        lines.append(',\n'.join(f'  parameter int {param} = {value}' for param, value in generic))
        lines.append(') (')
    else:
        lines.append(f'module {name} (')
    lines.append(',\n'.join(inputs + list(extra)))
    lines.append(');')
    lines += [f'  localparam int {param} = {value};' for param, value in params]
    return lines


def miter(text, unit, out, special=None, skip=(), driven=None, extra=(), generic=(), body=(), top=None, checks=()):
    """The RTL unit against its mutant, every output compared in every cycle unless special says otherwise."""
    special = special or {}
    top = top or f'{unit}_miter'
    unit_ports = [port for port in ports(text, f'{unit}_gold') if port[2] not in skip]
    lines = header_lines(top, unit_ports, parameters(text, f'{unit}_gold'), extra,
                         driven or {}, generic)
    lines += [f'  logic {width} {port};' for direction, width, port in unit_ports if port in (driven or {})]
    lines += list(body)
    lines += declarations(unit_ports, ('gold', 'mutant'))
    lines.append(instance(f'{unit}_gold', 'gold', unit_ports, 'gold'))
    lines.append(instance(f'{unit}_mutant', 'mutant', unit_ports, 'mutant'))
    lines += list(checks)
    lines.append('  always @* begin')
    for direction, width, name in unit_ports:
        if direction == 'output':
            lines += special.get(name, [f'    assert ({name}_gold == {name}_mutant);'])
    lines += ['  end', 'endmodule']
    (out / f'{top}.sv').write_text('\n'.join(lines) + '\n')


def level_reader(text, unit, out):
    """Two copies of a reader of grp_level, the second given a bit 1 that is free while grp_start is low."""
    module = f'{unit}_gold'
    unit_ports = ports(text, module)
    names = [name for direction, width, name in unit_ports]
    if 'grp_start' not in names or 'grp_level' not in names:
        fail(f'{unit} has no grp_start or grp_level')
    lines = header_lines(f'{unit}_level', unit_ports, parameters(text, module), ['  input logic level_bit'])
    lines.append('  logic [1:0] level_other;')
    lines.append('  assign level_other = grp_start ? grp_level : {level_bit, grp_level[0]};')
    lines += declarations(unit_ports, ('first', 'second'))
    lines.append(instance(module, 'first', unit_ports, 'first'))
    lines.append(instance(module, 'second', unit_ports, 'second', {'grp_level': 'level_other'}))
    lines.append('  always @* begin')
    for direction, width, name in unit_ports:
        if direction != 'output':
            continue
        # the top takes pred_addr only with pred_rd
        if name == 'pred_addr':
            lines.append('    assert (!pred_rd_first || (pred_addr_first == pred_addr_second));')
        else:
            lines.append(f'    assert ({name}_first == {name}_second);')
    lines += ['  end', 'endmodule']
    (out / f'{unit}_level.sv').write_text('\n'.join(lines) + '\n')


def column6_reader(text, unit, out):
    """The RTL unit alone, with the select of one pair's port into level 1 column 6 asserted low."""
    module = f'{unit}_gold'
    unit_ports = ports(text, module)
    if ('output', '[3:0]', 'mean_select_column6') not in unit_ports:
        fail(f'{unit} has no mean_select_column6')
    lines = header_lines(f'{unit}_column6', unit_ports, [], generic=[('PAIR', 3)])
    lines += declarations(unit_ports, ('gold',))
    lines.append(instance(module, 'gold', unit_ports, 'gold'))
    lines += ['  always @* begin', '    assert (!mean_select_column6_gold[PAIR]);', '  end', 'endmodule']
    (out / f'{unit}_column6.sv').write_text('\n'.join(lines) + '\n')


def connections(top, module):
    """Port to net of the one instance of a module in the top."""
    found = re.findall(r'^\s*' + module + r'\s+(?:#\(.*?\)\s*)?\w+\s*\((.*?)\);', top, flags=re.M | re.S)
    if len(found) != 1:
        fail(f'the top has {len(found)} instances of {module}, not one')
    return dict((port, ' '.join(net.split())) for port, net in PIN.findall(found[0]))


def pair_top(rtl, loader, decimator, out):
    """Loader and decimator wired as in the top, scan_en low and every other input free, with the restart of
    reference rows after a core reset asserted on the decimator's fold row."""
    top = (rtl / 'amber_ofu.sv').read_text()
    units = [('loader_gold', 'loader', ports(loader, 'loader_gold'), connections(top, 'ofu_loader')),
             ('decimator_gold', 'decimator', ports(decimator, 'decimator_gold'), connections(top, 'ofu_decimator'))]
    common = {}
    for module, label, unit_ports, nets in units:
        for port in ('clk', 'rst', 'scan_en'):
            if common.setdefault(port, nets.get(port)) != nets.get(port):
                fail(f'the loader and the decimator are not on the same {port}')
    rename = {net: port for port, net in common.items()}

    # ports that only the derived units have are left on nets of their own names
    ends = {}
    for module, label, unit_ports, nets in units:
        for direction, width, port in unit_ports:
            if port not in nets:
                if direction == 'input':
                    fail(f'{label}: input {port} is not connected in the top')
                nets[port] = port
            if not re.fullmatch(r'\w+', nets[port]):
                fail(f'{label}: port {port} is on "{nets[port]}", not on a net')
            ends.setdefault(nets[port], []).append((direction, width))

    inputs, wires = ['  input logic clk', '  input logic rst'], []
    for net, net_ends in ends.items():
        if net in rename:
            continue
        widths = set(width for direction, width in net_ends)
        if len(widths) != 1:
            fail(f'net {net} has ends of different widths')
        if any(direction == 'output' for direction, width in net_ends):
            wires.append(f'  logic {widths.pop()} {net};')
        else:
            inputs.append(f'  input logic {widths.pop()} {net}')
    lines = ['// written by tests/proofs/derive.py', 'module restart_pair (', ',\n'.join(inputs), ');',
             '  logic scan_en;', "  assign scan_en = 1'b0;"]
    lines += wires
    for module, label, unit_ports, nets in units:
        pins = [f'.{port}({rename.get(nets[port], nets[port])})' for direction, width, port in unit_ports]
        lines.append(f'  {module} {label} ({", ".join(pins)});')
    lines.append('  row_restart check (.clk(clk), .rst(rst), .fold_valid(fold_valid), .fold_row(fold_row));')
    lines.append('endmodule')
    (out / 'restart_pair.sv').write_text('\n'.join(lines) + '\n')


def main():
    if len(sys.argv) != 3:
        fail('usage: derive.py RTL_DIR OUT_DIR')
    rtl, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    texts = {}
    for unit, (module, variants) in UNITS.items():
        for variant, (role, edits) in variants.items():
            texts[unit, variant] = derive(rtl, out, unit, module, variant, role, edits)
    miter(texts['loader', 'gold'], 'loader', out)
    miter(texts['scheduler', 'gold'], 'scheduler', out, special={'grp_level': [
        '    assert (grp_level_gold[0] == grp_level_mutant[0]);',
        '    assert (!grp_start_gold || (grp_level_gold == grp_level_mutant));']})
    # The grant to vector store 1 is refused for at most MAX_REFUSED cycles in a
    # row, and result_stalled is no port of the RTL.
    miter(texts['median', 'gold'], 'median', out, skip={'result_stalled'}, driven={'med_grant'},
          extra=['  input logic request'], generic=[('MAX_REFUSED', 3)],
          body=['  grant_bound #(.MAX_REFUSED(MAX_REFUSED)) port (.clk(clk), .request(request), .grant(med_grant));'])
    for unit in ('fetch', 'census'):
        level_reader(texts[unit, 'gold'], unit, out)
    miter(texts['decimator', 'gold'], 'decimator', out, skip={'mean_select_column6', 'fold_valid', 'fold_row'})
    column6_reader(texts['decimator', 'gold'], 'decimator', out)
    # Mutant 112 in the functional mode, reset free: the fold ports are not compared, and the restart of reference
    # rows, proved on the loader and decimator together, is assumed of the RTL's.
    miter(texts['decimator', 'gold'], 'decimator', out, top='decimator_quad', skip={'mean_select_column6'},
          driven={'scan_en'}, generic=[('RESTART', 1)], body=["  assign scan_en = 1'b0;"],
          special={'fold_valid': [], 'fold_row': []},
          checks=['  if (RESTART) begin : restart',
                  '    row_restart #(.ASSUME(1)) check (.clk(clk), .rst(rst), .fold_valid(fold_valid_gold), '
                  '.fold_row(fold_row_gold));',
                  '  end'])
    pair_top(rtl, texts['loader', 'gold'], texts['decimator', 'gold'], out)


if __name__ == '__main__':
    main()
