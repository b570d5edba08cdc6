# 1.1 GHz grade: settings that differ from the block's
