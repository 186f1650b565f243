# Partition SPEF that does not exist
set partition_spef [file rootname $partition_spef].missing.spef
