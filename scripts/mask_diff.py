# Mask layers that differ between two GDS files
# Run as: klayout -zz -r scripts/mask_diff.py -rd old_gds=A.gds -rd new_gds=B.gds -rd flow_home=FLOW_HOME
#         -rd allowed="M2 M3 V1 V2" -rd report=REPORT.txt
# Each layer's shapes are merged over the whole hierarchy in both files and compared by XOR, so a shape that is
# drawn again where the same area was drawn before is no change of the mask. The run fails when a layer outside
# the allowed list differs, or when the two files have different top cells or outlines.

import os
import sys
import xml.etree.ElementTree as tree

import pya


def fail(text):
    print(f'mask diff: FAIL {text}', flush=True)
    sys.exit(1)


# Name the kit's layers from its layer properties
names = {}
properties = tree.parse(os.path.join(flow_home, 'platforms', 'asap7', 'KLayout', 'asap7.lyp')).getroot()
for entry in properties.iter('properties'):
    source = entry.findtext('source', '')
    name = entry.findtext('name', '')
    if '/' not in source or not name:
        continue
    layer, datatype = source.split('@')[0].split('/')
    words = name.split()
    kind = words[-1] if len(words) > 1 else 'drawing'
    label = words[-2] if len(words) > 1 else words[0]
    names[(int(layer), int(datatype))] = label if kind == 'drawing' else f'{label}.{kind}'
if 'M1' not in names.values():
    fail('no M1 in the kit layer properties')


# Read both files
def read(path):
    if not os.path.exists(path):
        fail(f'no file {path}')
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f'{path} has {len(tops)} top cells')
    return layout, tops[0]


old_layout, old_top = read(old_gds)
new_layout, new_top = read(new_gds)
if old_top.name != new_top.name:
    fail(f'top cells {old_top.name} and {new_top.name} differ')
if old_layout.dbu != new_layout.dbu:
    fail('the database units differ')
print(f'mask diff: {old_gds} against {new_gds}, top cell {old_top.name}', flush=True)

# Compare every layer of either file
store = pya.DeepShapeStore()
store.threads = 4
keys = set()
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
allowed_names = set(allowed.split())
rows = []
for key in sorted(keys):
    regions = []
    for layout, top in ((old_layout, old_top), (new_layout, new_top)):
        index = layout.find_layer(pya.LayerInfo(*key))
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    difference = (regions[0] ^ regions[1]).merged()
    area = difference.area() * old_layout.dbu * old_layout.dbu
    name = names.get(key, f'{key[0]}/{key[1]}')
    rows.append((name, key, difference.count(), area, regions[0].count(), regions[1].count()))

# Report each layer and judge the changed ones
changed = [row for row in rows if row[2]]
outside = [row for row in changed if row[0] not in allowed_names]
with open(report, 'w') as handle:
    handle.write(f'# {old_gds} against {new_gds}, written by scripts/mask_diff.py\n')
    handle.write('# layer gds_layer changed_polygons changed_area_um2 old_shapes new_shapes\n')
    for name, key, count, area, old_count, new_count in rows:
        handle.write(f'{name} {key[0]}/{key[1]} {count} {area:.4f} {old_count} {new_count}\n')
for name, key, count, area, _, _ in changed:
    verdict = 'allowed' if name in allowed_names else 'NOT ALLOWED'
    print(f'mask diff: {name} ({key[0]}/{key[1]}) differs in {count} polygons, {area:.4f} um2, {verdict}', flush=True)
print(f'mask diff: {len(rows)} layers compared, {len(changed)} differ, report in {report}', flush=True)
if outside:
    fail(f'{len(outside)} layers outside the allowed list differ: {" ".join(row[0] for row in outside)}')
print('mask diff: PASS', flush=True)
