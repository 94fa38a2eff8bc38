import sys
def caps(path):
    names = {}; out = {}
    with open(path) as f:
        mode = None
        for line in f:
            if line.startswith('*NAME_MAP'): mode = 'map'; continue
            if mode == 'map':
                if line.startswith('*') and ' ' in line and not line.startswith('*D_NET') and not line.startswith('*PORTS'):
                    k, v = line.split(None, 1); names[k] = v.strip(); continue
                elif line.strip() == '': continue
                else: mode = None
            if line.startswith('*D_NET'):
                _, n, c = line.split()
                out[names.get(n, n).replace('\\', '')] = float(c)
    return out
if __name__ == '__main__':
    import pickle
    pickle.dump(caps(sys.argv[1]), open(sys.argv[2], 'wb'))
