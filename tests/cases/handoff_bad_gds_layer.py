# A shape on 63/0, which the ASAP7 layer table does not know, in the
# partition's top cell.
# input: cts_channel/cts_channel.gds
# expect: layer 63/0 is not in the ASAP7 layer table
top = layout.top_cell()
top.shapes(layout.layer(63, 0)).insert(db.Box(0, 0, 4000, 4000))
