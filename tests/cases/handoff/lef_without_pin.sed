# The abstract loses the pin of one descriptor bit.
/^  PIN desc_data\[5\]$/,/^  END desc_data\[5\]$/d
