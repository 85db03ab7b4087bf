# Fifth stepping ECO settings

FIFTH_SETTINGS =
