# Macro column
export DATA_CHANNELS = odd spine
