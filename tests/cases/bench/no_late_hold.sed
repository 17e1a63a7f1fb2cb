s/^        write_mask = 24'h000003;$/        write_mask = 24'h000001;/
