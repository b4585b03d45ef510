// RTL of cts_group and its partitions, paths from the project root
-f rtl/cts_group.f
