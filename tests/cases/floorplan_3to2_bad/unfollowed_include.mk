# Settings whose include names a folder the check cannot know
include $(PROJECT_SETTINGS)/flow/config.mk
export DIE_ASPECT = 1.5
