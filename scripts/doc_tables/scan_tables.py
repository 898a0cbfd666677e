#!/usr/bin/env python3
# Writes the tables of chains, shift steps, clock arrivals, scan-in cells and the shift simulation into the
# scan document from a build folder's reports, for a named run.
# usage: scan_tables.py BUILD DOC STAGGER_TXT SCAN_IN_CELLS_TXT SHIFT_SIM_LOG RUN
import re, sys
build, doc = sys.argv[1], sys.argv[2]
run = sys.argv[6]
rows = []
for line in open(build + '/flow/reports/scan_chains.rpt'):
    m = re.match(r'^(\d+)\s+(\d+)\s+g3:(\d+) g2:(\d+) g1:(\d+) g0:(\d+)\s+\d+\s+\d+\s+u_pad_(\S+) \d+ delays\s+(\S+)\s+(\S+)\s+u_core\.u_scan_out_(\d+)', line)
    if m:
        rows.append(m.groups())
assert len(rows) == 8, rows
s = open(doc).read()
start = s.index('.. list-table:: Chains of release_')
end = s.index('\n\n', s.index('   * - 7', start))
out = []
out.append('.. list-table:: Chains of ' + run + ' (``build/flow/reports/scan_chains.rpt``)\n   :header-rows: 1\n\n   * - chain\n     - length\n     - G3, G2, G1, G0\n     - scan in\n     - scan out\n     - first register (G3)\n     - last register (G0)')
for chain, length, g3, g2, g1, g0, pad, first, last, so in rows:
    pin = pad.replace('pix_data_', 'pix_data[') + ']'
    out.append('   * - %s\n     - %s\n     - %s, %s, %s, %s\n     - ``%s``\n     - ``out_data[%s]``\n     - ``%s``\n     - ``%s``' % (
        chain, length, g3, g2, g1, g0, pin, so, first.replace('\\', ''), last.replace('\\', '')))
s = s[:start] + '\n'.join(out) + s[end:]
open(doc, 'w').write(s)
print('chains', min(int(r[1]) for r in rows), max(int(r[1]) for r in rows))

# steps and arrivals from stagger.txt
st = open(sys.argv[3]).read()
steps = {}
for m in re.finditer(r'^(fast_1p32V_m40C|slow_1p08V_125C)\s+(G\d) -> (G\d)\s+\S+\s+\S+\s+\S+\s+(\S+)', st, re.M):
    steps[(m.group(2), m.group(1))] = m.group(4)
arr = {}
for m in re.finditer(r'^(fast_1p32V_m40C|slow_1p08V_125C)\s+shift\s+(G\d)\s+(\d+)\s+(\S+)\s+\S+\s+\S+\s+(\S+)\s+(\S+)', st, re.M):
    arr[(m.group(2), m.group(1))] = (m.group(3), m.group(4), m.group(5), m.group(6))
s = open(doc).read()
def replace_table(s, title_start, body):
    i = s.index(title_start)
    j = s.index('\n\n', s.index('* -', i))
    # find end of table: first blank line after the last row
    k = i
    while True:
        n = s.find('\n\n', k + 1)
        nxt = s[n+2:n+4]
        if nxt != '  ':
            return s[:i] + body + s[n:]
        k = n
body = ['.. list-table:: Steps in shift, ns (' + run + ')\n   :header-rows: 1\n\n   * - step\n     - fast_1p32V_m40C\n     - slow_1p08V_125C']
for a, b in (('G0', 'G1'), ('G1', 'G2'), ('G2', 'G3')):
    body.append('   * - %s to %s\n     - %s\n     - %s' % (a, b, steps[(a, 'fast_1p32V_m40C')], steps[(a, 'slow_1p08V_125C')]))
s = replace_table(s, '.. list-table:: Steps in shift, ns (release_', '\n'.join(body))
body = ['.. list-table:: Clock arrival at the registers in shift, ns (' + run + ')\n   :header-rows: 1\n\n   * - group\n     - registers\n     - fast, earliest to latest\n     - fast, skew\n     - slow, earliest to latest\n     - slow, skew']
for g in ('G0', 'G1', 'G2', 'G3'):
    f = arr[(g, 'fast_1p32V_m40C')]; w = arr[(g, 'slow_1p08V_125C')]
    body.append('   * - %s\n     - %s\n     - %s to %s\n     - %s\n     - %s to %s\n     - %s' % (g, '{:,}'.format(int(f[0])), f[1], f[2], f[3], w[1], w[2], w[3]))
s = replace_table(s, '.. list-table:: Clock arrival at the registers in shift, ns (release_', '\n'.join(body))
# scan-in cells
cells = re.findall(r'^(\d)\s+u_pad_pix_data_\d\s+(\d+)\s+(\d+)\s+(\d+)', open(sys.argv[4]).read(), re.M)
assert len(cells) == 8
body = ['.. list-table:: Cells on the scan-in paths, counted in the final database of ' + run + ' (``make scan-in-cells``)\n   :header-rows: 1\n\n   * - chain\n     - ``scan_in_delay_*`` cells\n     - repair cells on the branch\n     - cells shared with the pixel input']
for c in cells:
    body.append('   * - %s\n     - %s\n     - %s\n     - %s' % c)
s = replace_table(s, '.. list-table:: Cells on the scan-in paths', '\n'.join(body))
# shift sim
sim = re.findall(r'^chain (\d) length (\d+) inverted 0: (\d+) bits checked, (\d+) wrong; capture changed (\d+) bits against a shift, (\d+) against no clock', open(sys.argv[5]).read(), re.M)
assert len(sim) == 8
i = s.index('.. list-table:: ``make shift-sim SHIFT_ODB=build/flow/final.odb`` in release_')
hdr_end = s.index('   * - 0\n', i)
head = re.sub(r'in release_[0-9.]+ \(', 'in ' + run + ' (', s[i:hdr_end])
rows = ['   * - %s\n     - %s\n     - %s\n     - %s\n     - %s, %s' % (c, l, '{:,}'.format(int(b)), w, a, n) for c, l, b, w, a, n in sim]
n = s.find('\n\n', hdr_end)
s = s[:i] + head + '\n'.join(rows) + s[n:]
open(doc, 'w').write(s)
