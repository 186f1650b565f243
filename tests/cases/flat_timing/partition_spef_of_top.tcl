# Top's SPEF read into every partition instance
set partition_spef $top_spef
