# correlation-2: path by path, the ECO's view (view.tcl VIEW=eco) against
# sign-off's extraction of the final layout (VIEW=signoff), with the nets'
# extracted capacitance before and after the ECO from spef_caps.py
# (base_cap.pkl, final_cap.pkl).
# Usage: python3 compare.py eco.paths signoff.paths
import pickle, sys
def norm(n): return n.replace('\\', '')
def paths(fn):
    out = {}; cur = None
    for line in open(fn):
        f = line.rstrip('\n').split('\t')
        if f[0] == 'END':
            cur = out.setdefault(norm(f[1]), {'slack': float(f[2]), 'pts': []})
        else:
            cur['pts'].append((norm(f[1]), float(f[2]), float(f[3]), norm(f[4])))
    return out
eco, so = paths(sys.argv[1]), paths(sys.argv[2])
base, final = pickle.load(open('base_cap.pkl', 'rb')), pickle.load(open('final_cap.pkl', 'rb'))
estimated = set(norm(l.strip()) for l in open(sys.argv[1] + '.estimated'))
def kind(net):
    if net in estimated: return 'changed'
    b, f = base.get(net), final.get(net)
    if b is None or f is None: return 'changed'
    return 'rerouted' if abs(f - b) > 0.02 * b + 0.0005 else 'same'
rows = []
tot = {'launch': 0.0, 'changed': 0.0, 'rerouted': 0.0, 'same': 0.0, 'capture': 0.0}
for end in sorted(so, key=lambda e: so[e]['slack']):
    if end not in eco: print('no eco path', end); continue
    e, s = eco[end], so[end]
    ep, sp = [p[0] for p in e['pts']], [p[0] for p in s['pts']]
    d = s['slack'] - e['slack']
    if ep != sp:
        print(f"{end:50s} eco {e['slack']:+.3f} signoff {s['slack']:+.3f} gap {d:+.3f} (paths differ)"); continue
    part = {k: 0.0 for k in tot}
    part['launch'] = s['pts'][0][1] - e['pts'][0][1]
    for i in range(1, len(sp)):
        inc_e = e['pts'][i][1] - e['pts'][i-1][1]
        inc_s = s['pts'][i][1] - s['pts'][i-1][1]
        # a cell arc (input to output) is charged to the output net; a wire to its net
        net = s['pts'][i][3]
        part[kind(net)] += inc_s - inc_e
    arr_e, arr_s = e['pts'][-1][1], s['pts'][-1][1]
    req_e, req_s = e['slack'] + arr_e, s['slack'] + arr_s
    part['capture'] = req_s - req_e
    # slack gap = capture - (launch + data)
    print(f"{end:50s} eco {e['slack']:+.3f} signoff {s['slack']:+.3f} gap {d:+.3f}: launch {part['launch']:+.3f} "
          f"data on changed nets {part['changed']:+.3f}, rerouted {part['rerouted']:+.3f}, same {part['same']:+.3f}; capture {part['capture']:+.3f}")
    big = []
    for i in range(1, len(sp)):
        dd = (s['pts'][i][1] - s['pts'][i-1][1]) - (e['pts'][i][1] - e['pts'][i-1][1])
        if abs(dd) >= 0.01:
            n = s['pts'][i][3]
            big.append(f"      {sp[i]:45s} {dd:+.3f} net {n} [{kind(n)}] cap {base.get(n,0)*1000*1.12:.1f}->{final.get(n,0)*1000*1.12:.1f} fF")
    print('\n'.join(big))
